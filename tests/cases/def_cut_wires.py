#!/usr/bin/env python3
"""A copy of a routed DEF with a signal net's wires cut back to their first piece.

Usage: def_cut_wires.py DEF OUT

The net is the first one, in name order, with three pins or more and wires
of more than one piece, the first of them a wire segment. Its name is printed.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as design:
        lines = design.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    nets = []
    index = start + 1
    while index < end:
        if re.match(r"^\s+- ", lines[index]):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            nets.append((lines[first].split()[1], first, index))
        index += 1
    for name, first, last in sorted(nets):
        body = "".join(lines[first:last + 1])
        if "+ USE SIGNAL" not in body or len(re.findall(r"\( \S+ \S+ \)", body.split("+")[0])) < 3:
            continue
        pieces = [line for line in range(first, last + 1) if re.match(r"^\s+NEW ", lines[line])]
        # A first piece that is only a patch (RECT) or a via stops the reader's extraction with
        # an assertion, so the net kept must start with a wire segment.
        routed = next((line for line in range(first, last + 1) if "+ ROUTED " in lines[line]), None)
        if routed is None or not re.search(r"\+ ROUTED \S+ \( \S+ \S+ \) \( \S+ \S+ \)", lines[routed]):
            continue
        if len(pieces) > 1:
            cut = lines[:pieces[0]] + [lines[pieces[0]].rstrip().rstrip(";").rstrip() + " ;\n"] + lines[last + 1:]
            with open(sys.argv[2], "w") as out:
                out.writelines(cut)
            print(name)
            return
    sys.exit(f"def_cut_wires: no net of three pins with wires of several pieces in {sys.argv[1]}")


if __name__ == "__main__":
    main()
