#!/usr/bin/env python3
"""Copy of a routed netlist with the reset of one named flop held off."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco2_unreset_flop.py NETLIST FLOP OUT_NETLIST")
    netlist, flop, output = sys.argv[1:]
    with open(netlist) as file:
        text = file.read()

    instance = re.compile(r"^\s*(sg13g2_\w+)\s+\\?" + re.escape(flop) + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{netlist}: {len(matches)} instances named {flop}")
    match = matches[0]
    reset = re.search(r"\.RESET_B\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(2))
    if reset is None:
        sys.exit(f"{netlist}: {flop} ({match.group(1)}) has no RESET_B")

    start = match.start(2) + reset.start(1)
    end = match.start(2) + reset.end(1)
    with open(output, "w") as file:
        file.write(text[:start] + "1'b1" + text[end:])
    print(f"{output}: RESET_B of {flop} ({match.group(1)}) moved from {reset.group(1).strip()} to 1'b1")


if __name__ == "__main__":
    main()
