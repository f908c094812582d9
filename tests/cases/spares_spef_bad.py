#!/usr/bin/env python3
"""Bad copies of a SPEF: its first net left out, its first resistor line cut short, and an empty file."""

import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_spef_bad.py SPEF OUT_DIR")
    source, out_dir = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    os.makedirs(out_dir, exist_ok=True)

    # First net left out, by its mapped name
    names = {}
    section = None
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
        elif words[0].startswith("*") and not words[0][1:].isdigit():
            section = None
        elif section == "map" and len(words) == 2:
            names[words[0]] = words[1]
        if words[0] == "*D_NET" and start is None:
            start = index
            net = names.get(words[1], words[1])
        if words[0] == "*END" and start is not None:
            end = index
            break
    if start is None or end is None:
        sys.exit(f"{source} has no complete net")
    with open(os.path.join(out_dir, "missing_net.spef"), "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    with open(os.path.join(out_dir, "missing_net.txt"), "w") as handle:
        handle.write(net + "\n")

    # First resistor of the first net without its value and far node
    cut = next((index for index in range(start, end) if lines[index].strip() == "*RES"), None)
    if cut is None:
        sys.exit(f"{source}: the first net has no resistors")
    words = lines[cut + 1].split()
    copy = lines[:]
    copy[cut + 1] = " ".join(words[:2]) + "\n"
    with open(os.path.join(out_dir, "cut_line.spef"), "w") as handle:
        handle.writelines(copy)

    open(os.path.join(out_dir, "empty.spef"), "w").close()
    print(f"spares_spef_bad: {net} left out, line {cut + 2} cut to '{' '.join(words[:2])}', and an empty file")


if __name__ == "__main__":
    main()
