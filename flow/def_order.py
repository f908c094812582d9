#!/usr/bin/env python3
"""Rewrite the wires of chosen nets of a routed DEF in connected order.

Usage: def_order.py DEF OUT NET...

Each named net's paths are written again, with no shape added, dropped or
moved, so that every path after the first touches one written before it,
and a wire segment starts on the point that it shares with them.
"""
import heapq
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PATH = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+)( TAPER)? \( (-?\d+) (-?\d+) \) (.*?)\s*(;?)\s*$")
SEGMENT_END = re.compile(r"^\( (\*|-?\d+) (\*|-?\d+) \)$")
VIA = re.compile(r"^(?:Via(\d)|TopVia(\d))_")


def fail(message):
    sys.exit(f"def_order: {message}")


def via_layers(name):
    match = VIA.match(name)
    if not match:
        fail(f"via {name} is not one of the kit's")
    lower = int(match.group(1)) - 1 if match.group(1) else 4 + int(match.group(2))
    return LAYERS[lower], LAYERS[lower + 1]


def parse(line):
    match = PATH.match(line)
    if not match:
        fail(f"unparsed wire: {line.strip()}")
    indent, _, layer, taper, x, y, rest, _ = match.groups()
    start = (int(x), int(y))
    shape = {"indent": indent, "layer": layer, "taper": taper or "", "start": start, "rest": rest}
    end = SEGMENT_END.match(rest)
    if end:
        shape["kind"] = "segment"
        shape["end"] = (start[0] if end.group(1) == "*" else int(end.group(1)),
                        start[1] if end.group(2) == "*" else int(end.group(2)))
        if shape["end"][0] != start[0] and shape["end"][1] != start[1]:
            fail(f"diagonal wire: {line.strip()}")
        shape["points"] = [(layer, start), (layer, shape["end"])]
    elif rest.startswith("RECT ("):
        shape["kind"] = "patch"
        shape["points"] = [(layer, start)]
    elif " " not in rest:
        shape["kind"] = "via"
        shape["points"] = [(name, start) for name in via_layers(rest)]
    else:
        fail(f"unparsed wire: {line.strip()}")
    return shape


def on_segment(shape, layer, point):
    if shape["kind"] != "segment" or shape["layer"] != layer:
        return False
    (x1, y1), (x2, y2) = shape["start"], shape["end"]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def shape_key(shape):
    # A segment is its two points whichever way it is written
    return sorted(shape["points"]) + [shape["kind"], shape["rest"] if shape["kind"] != "segment" else ""]


def text(shape, keyword, last):
    if shape["kind"] == "segment" and shape.get("reversed"):
        (x1, y1), (x2, y2) = shape["end"], shape["start"]
        end = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
        body = f"{shape['layer']}{shape['taper']} ( {x1} {y1} ) {end}"
    else:
        body = f"{shape['layer']}{shape['taper']} ( {shape['start'][0]} {shape['start'][1]} ) {shape['rest']}"
    return f"{shape['indent']}{keyword} {body}{' ;' if last else ''}\n"


def reorder(shapes):
    count = len(shapes)
    touching = [set() for _ in range(count)]
    by_point = {}
    for index, shape in enumerate(shapes):
        for point in shape["points"]:
            by_point.setdefault(point, []).append(index)
    for indexes in by_point.values():
        for first in indexes:
            touching[first].update(indexes)
    for index, shape in enumerate(shapes):
        for layer, point in shape["points"]:
            for other, candidate in enumerate(shapes):
                if other != index and on_segment(candidate, layer, point):
                    touching[index].add(other)
                    touching[other].add(index)

    # Paths in order of the first written, each drawn from those that touch
    # the ones already placed, lowest original place first
    placed = [False] * count
    order = []
    reached = set()
    for seed in range(count):
        if placed[seed]:
            continue
        frontier = [seed]
        while frontier:
            index = heapq.heappop(frontier)
            if placed[index]:
                continue
            placed[index] = True
            shape = shapes[index]
            if shape["kind"] == "segment" and order:
                starts = (shape["layer"], shape["start"]) in reached
                ends = (shape["layer"], shape["end"]) in reached
                shape["reversed"] = ends and not starts
            order.append(index)
            reached.update(shape["points"])
            for other in touching[index]:
                if not placed[other]:
                    heapq.heappush(frontier, other)
    return [shapes[index] for index in order]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    # Names are compared without the DEF's escapes, as the extraction's
    # report gives them
    wanted = {name.replace("\\", "") for name in sys.argv[3:]}
    with open(sys.argv[1]) as design:
        lines = design.readlines()
    out = []
    index = 0
    in_nets = False
    done = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = re.match(r"^\s+- (\S+) ", line) if in_nets else None
        if not match or match.group(1).replace("\\", "") not in wanted:
            out.append(line)
            index += 1
            continue
        name = match.group(1).replace("\\", "")
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        first_wire = next((number for number in range(index, last + 1)
                           if re.match(r"^\s*\+ ROUTED ", lines[number])), None)
        if first_wire is None:
            fail(f"net {name} has no routed wires")
        shapes = [parse(lines[number]) for number in range(first_wire, last + 1)]
        ordered = reorder(shapes)
        if sorted(map(shape_key, shapes)) != sorted(map(shape_key, ordered)):
            fail(f"net {name}: the shapes changed")
        out.extend(lines[index:first_wire])
        for position, shape in enumerate(ordered):
            keyword = "+ ROUTED" if position == 0 else "NEW"
            out.append(text(shape, keyword, position == len(ordered) - 1))
        done.add(name)
        print(f"def_order: net {name}, {len(ordered)} paths written in connected order")
        index = last + 1
    missing = wanted - done
    if missing:
        fail(f"no such routed net: {' '.join(sorted(missing))}")
    with open(sys.argv[2], "w") as result:
        result.writelines(out)


if __name__ == "__main__":
    main()
