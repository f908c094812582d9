#!/usr/bin/env python3
"""Copy of a synthesized netlist in which one instance of a cell names an RTL module instead."""

import sys


def main():
    netlist, cell, output = sys.argv[1:4]
    with open(netlist) as file:
        text = file.read()

    # An RTL module left unmapped is the usual way a netlist gets a cell
    # that no library has.
    statement = f"\n  {cell} "
    if statement not in text:
        sys.exit(f"unmapped_cell.py: {netlist} has no instance of {cell}")
    text = text.replace(statement, "\n  nce_sync ", 1)

    with open(output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
