#!/usr/bin/env python3
"""Copy of a final DEF with the first spare NAND's input A taken off its tie net."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_untie.py FINAL_DEF OUT_DEF")
    def_path, out_path = sys.argv[1:]
    pin = re.compile(r" \( (spare_\d+_nand0) A \)")
    done = None
    in_nets = False
    with open(def_path) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and done is None:
                match = pin.search(line)
                if match:
                    done = match.group(1)
                    line = line[:match.start()] + line[match.end():]
            out.write(line)
    if done is None:
        sys.exit("spares_untie: no spare NAND input on a net")
    print(f"{done}/A")


if __name__ == "__main__":
    main()
