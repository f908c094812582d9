#!/usr/bin/env python3
"""Copy of the fix netlist with one input pin of one cell tied to 1'b0."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco2_tie_fix_pin.py FIX_NETLIST CELL PIN OUT_NETLIST")
    path, cell, pin, output = sys.argv[1:]
    with open(path) as file:
        text = file.read()

    instance = re.compile(r"^\s*sg13g2_\w+\s+" + re.escape(cell) + r"\s*\((.*?)\);", re.M | re.S)
    match = instance.search(text)
    if match is None:
        sys.exit(f"{path}: no cell {cell}")
    connection = re.search(r"\." + re.escape(pin) + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))
    if connection is None:
        sys.exit(f"{path}: {cell} has no pin {pin}")
    if connection.group(1).startswith("1'b"):
        sys.exit(f"{path}: {cell}/{pin} is tied already")

    start = match.start(1) + connection.start(1)
    end = match.start(1) + connection.end(1)
    with open(output, "w") as file:
        file.write(text[:start] + "1'b0" + text[end:])
    print(f"{output}: {cell}/{pin} moved from {connection.group(1).strip()} to 1'b0")


if __name__ == "__main__":
    main()
