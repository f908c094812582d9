#!/usr/bin/env python3
"""Bad copies of a final DEF for the spare checks' failing cases.

move DEF SPARE DX_UM OUT: the spare moved east by DX_UM
reclock DEF FLOP OUT: the spare flop's clock pin moved onto the clock net of the other flop of its cluster
"""

import re
import sys


def move(lines, spare, shift):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(spare) + r"\s+\S+.*?\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + round(shift * 1000)}{match.group(3)}\n"
            return
    sys.exit(f"spares_case: no component {spare}")


def reclock(lines, flop):
    match = re.match(r"^(spare_\d+_flop)([01])$", flop)
    if match is None:
        sys.exit(f"spares_case: {flop} is not a spare flop")
    pin = f"( {flop} CLK )"
    other = f"( {match.group(1)}{1 - int(match.group(2))} CLK )"
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS"))
    found = [index for index in range(start, len(lines)) if pin in lines[index]]
    target = [index for index in range(start, len(lines)) if other in lines[index]]
    if not found or not target:
        sys.exit(f"spares_case: {flop} or its cluster's other flop has no clock net")
    lines[found[0]] = lines[found[0]].replace(pin, "", 1)
    lines[target[0]] = lines[target[0]].replace(other, f"{other} {pin}", 1)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    with open(sys.argv[2]) as design:
        lines = design.readlines()
    if sys.argv[1] == "move" and len(sys.argv) == 6:
        move(lines, sys.argv[3], float(sys.argv[4]))
    elif sys.argv[1] == "reclock" and len(sys.argv) == 5:
        reclock(lines, sys.argv[3])
    else:
        sys.exit(__doc__)
    with open(sys.argv[-1], "w") as design:
        design.writelines(lines)


if __name__ == "__main__":
    main()
