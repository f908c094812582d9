#!/usr/bin/env python3
"""Bad copies of a final DEF for release 1.7's spare check cases.

stub DEF FLOP OUT: the spare flop's reset pin moved onto the reset net of the spare flop placed farthest from it
fanout DEF OUT: spare flops' reset pins moved onto the fullest reset net of a spare flop until it has 9 loads
free DEF FLOP OUT: every spare flop's clock pin moved onto the clock net of the free-running spare flop FLOP
pair DEF CLUSTER OUT: both spare flops of a cluster moved onto the farthest reset net that has room for them
"""

import re
import sys

FLOP = re.compile(r"^\s*-\s+(spare_\d+_flop\d+)\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets(lines):
    # First line of each net, its pins, and the lines it spans
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS"))
    found = {}
    name = None
    pins = False
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            found[name] = {"lines": [], "pins": []}
            pins = True
        # Pins end at the net's first option, and wires follow
        if name is not None and pins:
            found[name]["lines"].append(index)
            found[name]["pins"].extend(PIN.findall(stripped.split("+")[0]))
            pins = "+" not in stripped and not stripped.endswith(";")
        if stripped.endswith(";"):
            name = None
    return found


def move_pin(lines, found, inst, pin, target):
    text = f"( {inst} {pin} )"
    source = next(net for net, entry in found.items() if (inst, pin) in entry["pins"])
    index = next(index for index in found[source]["lines"] if text in lines[index])
    lines[index] = lines[index].replace(text, "", 1)
    found[source]["pins"].remove((inst, pin))
    first = found[target]["lines"][0]
    name = lines[first].split()[1]
    lines[first] = lines[first].replace(f"- {name}", f"- {name} {text}", 1)
    found[target]["pins"].append((inst, pin))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    with open(sys.argv[2]) as design:
        lines = design.readlines()
    places = {}
    for line in lines:
        match = FLOP.match(line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    found = nets(lines)
    reset_of = {inst: net for net, entry in found.items() for inst, pin in entry["pins"]
                if pin == "RESET_B" and inst in places}
    clock_of = {inst: net for net, entry in found.items() for inst, pin in entry["pins"]
                if pin == "CLK" and inst in places}
    if sys.argv[1] == "stub" and len(sys.argv) == 5:
        flop = sys.argv[3]
        if flop not in places or flop not in reset_of:
            sys.exit(f"spares_case: {flop} is not a spare flop on a reset net")
        far = max(places, key=lambda other: abs(places[other][0] - places[flop][0])
                  + abs(places[other][1] - places[flop][1]))
        move_pin(lines, found, flop, "RESET_B", reset_of[far])
        print(reset_of[far])
    elif sys.argv[1] == "fanout" and len(sys.argv) == 4:
        target = max(sorted(set(reset_of.values())), key=lambda net: len(found[net]["pins"]))
        for flop in sorted(places):
            if len(found[target]["pins"]) - 1 >= 9:
                break
            if reset_of.get(flop) not in (None, target):
                move_pin(lines, found, flop, "RESET_B", target)
        if len(found[target]["pins"]) - 1 < 9:
            sys.exit("spares_case: too few spare flops to fill a reset net")
        print(target)
    elif sys.argv[1] == "free" and len(sys.argv) == 5:
        flop = sys.argv[3]
        if flop not in clock_of:
            sys.exit(f"spares_case: {flop} is not a spare flop on a clock net")
        for other in sorted(places):
            if clock_of.get(other) not in (None, clock_of[flop]):
                move_pin(lines, found, other, "CLK", clock_of[flop])
        print(clock_of[flop])
    elif sys.argv[1] == "pair" and len(sys.argv) == 5:
        pair = sorted(flop for flop in places if flop.startswith(f"spare_{sys.argv[3]}_flop") and flop in reset_of)
        if len(pair) != 2:
            sys.exit(f"spares_case: cluster {sys.argv[3]} has no two spare flops on reset nets")
        here = places[pair[0]]

        # Each net's nearest pin that is not a spare flop, from the cluster
        anchors = {}
        for line in lines:
            match = re.match(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                anchors[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        def reach(net):
            points = [anchors[inst] for inst, _pin in found[net]["pins"]
                      if inst in anchors and not re.match(r"spare_\d+_", inst)]
            return min((abs(x - here[0]) + abs(y - here[1]) for x, y in points), default=-1)
        targets = [net for net in sorted(set(reset_of.values())) if net not in (reset_of[pair[0]], reset_of[pair[1]])
                   and len(found[net]["pins"]) - 1 <= 6]
        if not targets:
            sys.exit("spares_case: no reset net with room for two more loads")
        target = max(targets, key=reach)
        for flop in pair:
            move_pin(lines, found, flop, "RESET_B", target)
        print(pair[0])
    else:
        sys.exit(__doc__)
    with open(sys.argv[-1], "w") as design:
        design.writelines(lines)


if __name__ == "__main__":
    main()
