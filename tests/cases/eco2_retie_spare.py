#!/usr/bin/env python3
"""Copy of a final DEF with one spare that a fix took put back as it was: every input on a tie net
of its cluster, its output open."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco2_retie_spare.py FINAL_DEF SPARE OUT_DEF")
    def_path, spare, out_path = sys.argv[1:]
    cluster = re.match(r"spare_(\d+)_", spare)
    if cluster is None:
        sys.exit(f"{spare} is not named as a spare")
    tie = re.compile(rf"^\s*- (spare_{cluster.group(1)}_zero\d+) ")
    pin = re.compile(rf" \( {re.escape(spare)} (\w+) \)")

    with open(def_path) as file:
        lines = file.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))

    # Pins off the fix's nets, and the tie net with the fewest pins
    moved = []
    ties = {}
    net = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.lstrip().startswith("- "):
            net = line.split()[1]
            match = tie.match(line)
            if match:
                ties[index] = line.count(" ( ")
        if net is not None and not net.startswith(f"spare_{cluster.group(1)}_zero"):
            for found in pin.finditer(line):
                moved.append(found.group(1))
            lines[index] = pin.sub("", line)
    if not moved:
        sys.exit(f"{def_path}: {spare} is on no net but its tie nets")
    if not ties:
        sys.exit(f"{def_path}: cluster {cluster.group(1)} has no tie net")

    # Inputs back on the tie net; the output stays open
    head = min(ties, key=lambda index: (ties[index], index))
    inputs = [name for name in moved if name not in ("X", "Y", "Q")]
    name_end = tie.match(lines[head]).end()
    lines[head] = lines[head][:name_end] + "".join(f"( {spare} {name} ) " for name in inputs) + lines[head][name_end:]
    with open(out_path, "w") as file:
        file.writelines(lines)
    print(f"{spare}: {' '.join(inputs)} back on {lines[head].split()[1]}, "
          f"{' '.join(name for name in moved if name not in inputs) or 'no output'} taken off its net")


if __name__ == "__main__":
    main()
