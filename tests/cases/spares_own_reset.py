#!/usr/bin/env python3
"""Copy of a routed netlist with the reset of the register behind one output port held off."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def main():
    netlist, port, output = sys.argv[1:4]
    with open(netlist) as file:
        text = file.read()

    drivers = {}
    for match in INSTANCE.finditer(text, text.find("module nce_top")):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        for pin, net in PIN.findall(body):
            if net and pin in OUTPUT_PINS:
                drivers[net.strip()] = (cell, name.strip(), match)

    # Back from the port through the output buffer and any delay cells
    net = port
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"{netlist}: {net} has no driver on the way back from {port}")
        cell, name, match = drivers[net]
        if re.match(r"sg13g2_s?dfr", cell):
            break
        if not re.match(r"sg13g2_(buf|dlygate)", cell):
            sys.exit(f"{netlist}: {port} is driven through {cell} {name}, not a register and buffers")
        net = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)) if net)["A"]
    else:
        sys.exit(f"{netlist}: no register within 20 cells of {port}")

    reset = re.search(r"\.RESET_B\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(0))
    if reset is None:
        sys.exit(f"{netlist}: {name} has no RESET_B")
    start = match.start(0) + reset.start(1)
    end = match.start(0) + reset.end(1)
    text = text[:start] + "1'b1" + text[end:]
    with open(output, "w") as file:
        file.write(text)
    print(f"{output}: RESET_B of {name} ({cell}, behind {port}) moved from {reset.group(1).strip()} to 1'b1")


if __name__ == "__main__":
    main()
