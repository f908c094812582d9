#!/usr/bin/env python3
"""Copy nce_cpl.v with every completion into an empty output register held one core cycle."""

import sys

LOAD = "wire load        = (count != 5'd0) & (~cpl_valid | cpl_ready);"
HELD = """reg  held_once;
    always @(posedge core_clk) held_once <= (count != 5'd0);
    wire load        = (count != 5'd0) & held_once & (~cpl_valid | cpl_ready);"""


def main(source, target):
    with open(source, encoding="ascii") as handle:
        text = handle.read()
    if text.count(LOAD) != 1:
        print(f"lp_completion_delay: the load line is not once in {source}", file=sys.stderr)
        return 1
    with open(target, "w", encoding="ascii") as handle:
        handle.write(text.replace(LOAD, HELD))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: lp_completion_delay.py NCE_CPL.V OUT.v", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
