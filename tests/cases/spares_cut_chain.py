#!/usr/bin/env python3
"""Copy of a final DEF with the first chained flop of the NETS section cut from its scan chain."""

import re
import sys

SCD = re.compile(r" \( (\S+) SCD \)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_cut_chain.py FINAL_DEF OUT_DEF")
    def_path, out_path = sys.argv[1:]

    # The SCD pin leaves its net, so the flop keeps its place and every other pin.
    cut = None
    in_nets = False
    with open(def_path) as design, open(out_path, "w") as out:
        for line in design:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and cut is None:
                for match in SCD.finditer(line):
                    if not match.group(1).startswith("spare_"):
                        cut = match.group(1)
                        line = line[:match.start()] + line[match.end():]
                        break
            out.write(line)
    if cut is None:
        sys.exit(f"{def_path}: no flop with its SCD on a net")
    print(cut)


if __name__ == "__main__":
    main()
