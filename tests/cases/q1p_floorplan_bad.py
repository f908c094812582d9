#!/usr/bin/env python3
"""Copy a DEF with one fault for the floorplan check: the top row gone, a macro turned, or a pin moved."""

import re
import sys


def drop_top_row(lines):
    rows = [(int(match.group(1)), index) for index, line in enumerate(lines)
            if (match := re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line))]
    if not rows:
        sys.exit("q1p_floorplan_bad.py: no ROW statement")
    top = max(y for y, _ in rows)
    dropped = {index for y, index in rows if y == top}
    return [line for index, line in enumerate(lines) if index not in dropped], f"{len(dropped)} row pieces at y = {top}"


def turn(lines, inst, orient):
    pattern = re.compile(r"^(\s*- " + re.escape(inst) + r" \S+ .*?\+ (?:FIRM|FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)")
    found = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = match.group(1) + orient + line[match.end():]
            before = match.group(2)
            found += 1
    if found != 1:
        sys.exit(f"q1p_floorplan_bad.py: {found} placed components named {inst}")
    return lines, f"{inst} turned from {before} to {orient}"


def move_pin(lines, pin, shift):
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*- " + re.escape(pin) + r" \+ NET ", line)), None)
    if start is None:
        sys.exit(f"q1p_floorplan_bad.py: no pin {pin}")
    for index in range(start, min(start + 8, len(lines))):
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[index])
        if match:
            x = int(match.group(2)) + shift
            lines[index] = lines[index][:match.start(2)] + str(x) + lines[index][match.end(2):]
            return lines, f"{pin} moved {shift} dbu along x"
    sys.exit(f"q1p_floorplan_bad.py: pin {pin} has no placed port")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: q1p_floorplan_bad.py IN.def OUT.def top-row | turn INST ORIENT | move PIN DBU")
    source, target, fault = sys.argv[1:4]
    with open(source) as def_file:
        lines = def_file.read().split("\n")
    if fault == "top-row" and len(sys.argv) == 4:
        lines, done = drop_top_row(lines)
    elif fault == "turn" and len(sys.argv) == 6:
        lines, done = turn(lines, sys.argv[4], sys.argv[5])
    elif fault == "move" and len(sys.argv) == 6:
        lines, done = move_pin(lines, sys.argv[4], int(sys.argv[5]))
    else:
        sys.exit(f"q1p_floorplan_bad.py: cannot read the fault {' '.join(sys.argv[3:])}")
    with open(target, "w") as def_file:
        def_file.write("\n".join(lines))
    print(f"{target}: {done}")


if __name__ == "__main__":
    main()
