#!/usr/bin/env python3
"""Copy of a final DEF with one register's flop cut from its scan chain."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lp_cut_flop.py FINAL_DEF REGISTER OUT_DEF")
    def_path, register, out_path = sys.argv[1:]

    # The register's flop is named after it, with the suffix that synthesis gives a flop
    # ($_DFF..., _reg). Its SCD pin leaves its net, so the flop keeps its place and every other pin.
    scd = re.compile(r" \( (" + re.escape(register) + r"(?:\$\S*|_reg\S*)?) SCD \)")
    cut = []
    in_nets = False
    with open(def_path) as design, open(out_path, "w") as out:
        for line in design:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                match = scd.search(line)
                if match:
                    cut.append(match.group(1))
                    line = line[:match.start()] + line[match.end():]
            out.write(line)
    if len(cut) != 1:
        sys.exit(f"{def_path}: {len(cut)} flops of {register} with SCD on a net, not one: {' '.join(cut)}")
    print(cut[0])


if __name__ == "__main__":
    main()
