#!/usr/bin/env python3
"""Splices the nets routed in the fix route's scratch DEF into the edited DEF."""

import argparse
import sys

ROUTING_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
BRANCH_SUFFIX = "_eco2_branch"


def fail(tool, message):
    sys.exit(f"{tool}: {message}")


def read_route_list(path, tool):
    """Return {net: None} for nets routed whole and {net: anchor} for branches, in file order."""
    entries = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "route" and len(words) == 2:
                entries[words[1]] = None
            elif words[0] == "branch" and len(words) == 3:
                entries[words[1]] = words[2]
            else:
                fail(tool, f"{path}:{number}: cannot read '{line.strip()}'")
    if not entries:
        fail(tool, f"{path} lists no net")
    return entries


class Net:
    def __init__(self, name, start, end, routing):
        self.name = name
        self.start = start
        self.end = end
        self.routing = routing

    def header(self, lines):
        stop = self.routing if self.routing is not None else self.end + 1
        return lines[self.start:stop]

    def wiring(self, lines):
        if self.routing is None:
            return []
        return lines[self.routing:self.end + 1]


def read_nets(lines, path, tool):
    """Net blocks of the NETS section by name, with their line ranges."""
    first = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    last = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if first is None or last is None:
        fail(tool, f"{path} has no NETS section")
    nets = {}
    index = first + 1
    while index < last:
        words = lines[index].split()
        if not words or words[0] != "-":
            fail(tool, f"{path}:{index + 1}: a net should start here")
        start = index
        routing = None
        while True:
            text = lines[index].strip()
            if routing is None and text.startswith(ROUTING_STARTS):
                routing = index
            if text.endswith(";"):
                break
            index += 1
            if index >= last:
                fail(tool, f"{path}: net {words[1]} does not end")
        nets[words[1]] = Net(words[1], start, index, routing)
        index += 1
    return nets


def pins_of(header_lines):
    """Connections of a net, as (instance, pin) pairs, from its header lines."""
    words = " ".join(header_lines).split()
    pins = set()
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pins.add((words[index + 1], words[index + 2]))
    return pins


def unterminated(line):
    """The line without the ';' that ends a net."""
    text = line.rstrip("\n").rstrip()
    if not text.endswith(";"):
        raise ValueError(line)
    return text[:-1].rstrip() + "\n"


def element_text(line):
    """One DEF wiring line as a NEW element, without the net's closing ';'."""
    text = line.strip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    for start in ROUTING_STARTS:
        if text.startswith(start):
            text = "NEW" + text[len(start):]
    return text


def read_vias(lines):
    """Via definitions of the VIAS section: name -> (text, layers)."""
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside and line.split()[:1] == ["-"]:
            words = line.split()
            layers = []
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
            vias[words[1]] = (line.strip(), layers)
    return vias


def read_lef_vias(paths):
    """Via names of the LEFs, with the layers of their shapes."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) >= 2 and not line[0].isspace():
                    name = words[1]
                    vias[name] = []
                elif name and words[0].upper() == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif name and words[0].upper() == "LAYER" and len(words) >= 2:
                    vias[name].append(words[1].rstrip(";"))
    return vias


def wiring_elements(wiring_lines):
    """Shapes of DEF regular wiring: ('wire', layer, length in DBU), ('rect', layer, 0) and ('via', name, layer)."""
    words = " ".join(line.strip() for line in wiring_lines).replace(";", " ").split()
    elements = []
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[index + 1]
                point = None
                index += 2
                continue
            index += 1
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if word == "RECT":
            elements.append(("rect", layer, 0))
            index += 7
            continue
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = point[0] if x == "*" and point else int(x)
            y = point[1] if y == "*" and point else int(y)
            if point is not None:
                elements.append(("wire", layer, abs(x - point[0]) + abs(y - point[1])))
            point = (x, y)
            index = close + 1
            continue
        elements.append(("via", word, layer))
        index += 1
    return elements


def splice(edited_path, scratch_path, list_path, out_path):
    tool = "splice"
    entries = read_route_list(list_path, tool)
    with open(edited_path) as file:
        edited = file.readlines()
    with open(scratch_path) as file:
        scratch = file.readlines()
    edited_nets = read_nets(edited, edited_path, tool)
    scratch_nets = read_nets(scratch, scratch_path, tool)

    # Vias that the new wiring takes from the scratch's own definitions must
    # be defined alike in the edited DEF.
    edited_vias = read_vias(edited)
    scratch_vias = read_vias(scratch)

    replaced = {}
    for name, anchor in entries.items():
        net = edited_nets.get(name)
        if net is None:
            fail(tool, f"no net {name} in {edited_path}")
        routed_name = name if anchor is None else name + BRANCH_SUFFIX
        routed = scratch_nets.get(routed_name)
        if routed is None:
            fail(tool, f"no net {routed_name} in {scratch_path}")
        wiring = routed.wiring(scratch)
        if not wiring:
            fail(tool, f"{routed_name} has no wiring in {scratch_path}")
        for kind, word, _ in wiring_elements(wiring):
            if kind == "via" and word in scratch_vias and scratch_vias[word] != edited_vias.get(word):
                fail(tool, f"{routed_name} uses via {word}, which {edited_path} does not define alike")
        header = net.header(edited)
        pins = pins_of(header)
        routed_pins = pins_of(routed.header(scratch))

        if anchor is None:
            if net.routing is not None:
                fail(tool, f"{name} is to be routed whole but has wiring in {edited_path}")
            if routed_pins != pins:
                fail(tool, f"{name} has other pins in {scratch_path} than in {edited_path}")
            block = header[:-1] + [unterminated(header[-1])] + wiring
        else:
            if net.routing is None:
                fail(tool, f"{name} is to get a branch but has no wiring in {edited_path}")
            if not routed_pins <= pins or tuple(anchor.rsplit("/", 1)) not in routed_pins:
                fail(tool, f"{routed_name} in {scratch_path} has pins that {name} lacks, or not its anchor {anchor}")
            held = net.wiring(edited)
            if not wiring[0].strip().startswith("+ ROUTED"):
                fail(tool, f"{routed_name} wiring does not start with + ROUTED in {scratch_path}")
            # The branch was routed from the held via on its anchor, which
            # the scratch DEF repeats; a second copy of it reads as a cut
            # short, so elements equal to held ones are left out.
            held_elements = {element_text(line) for line in held}
            branch = [element_text(line) for line in wiring]
            branch = [text for text in branch if text not in held_elements]
            if not branch:
                fail(tool, f"{routed_name} adds no wiring to {name}")
            added = [f"      {text}\n" for text in branch]
            added[-1] = added[-1].rstrip("\n") + " ;\n"
            block = header + held[:-1] + [unterminated(held[-1])] + added
        replaced[net.start] = (net.end, block)

    with open(out_path, "w") as out:
        index = 0
        while index < len(edited):
            if index in replaced:
                end, block = replaced[index]
                out.writelines(block)
                index = end + 1
            else:
                out.write(edited[index])
                index += 1
    print(f"splice: {len(replaced)} nets from {scratch_path} into {out_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="edited DEF, connectivity changed, listed nets unrouted or to get a branch")
    parser.add_argument("scratch", help="DEF written by eco2/fix_route.tcl")
    parser.add_argument("route_list", help="route list given to eco2/fix_route.tcl")
    parser.add_argument("out", help="spliced DEF")
    args = parser.parse_args()
    splice(args.edited, args.scratch, args.route_list, args.out)


if __name__ == "__main__":
    main()
