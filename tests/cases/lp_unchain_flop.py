#!/usr/bin/env python3
"""Copy of a scan chain list with one register's flop taken out of its chain."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lp_unchain_flop.py CHAIN_LIST REGISTER OUT_LIST")
    list_path, register, out_path = sys.argv[1:]

    # The chain list escapes the brackets of a name. The register's flop carries the suffix that
    # synthesis gives a flop ($_DFF..., _reg).
    flop = re.compile(re.escape(register) + r"(\$\S*|_reg\S*)?$")
    with open(list_path) as chains:
        lines = chains.read().splitlines()
    found = [index for index, line in enumerate(lines)
             if line.split() and line.split()[0] != "chain" and flop.match(line.split()[0].replace("\\", ""))]
    if len(found) != 1:
        sys.exit(f"{list_path}: {len(found)} flops of {register}, not one")

    # The chain's length goes down by one, so the list stays well formed.
    header = max(index for index, line in enumerate(lines[:found[0]]) if line.startswith("chain "))
    words = lines[header].split()
    words[3] = str(int(words[3]) - 1)
    lines[header] = " ".join(words)
    removed = lines.pop(found[0]).strip()
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{removed.replace(chr(92), '')} {words[1]}")


if __name__ == "__main__":
    main()
