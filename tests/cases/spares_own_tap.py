#!/usr/bin/env python3
"""Copy of a routed netlist with a spare inverter's output wired into the buffer of one output port."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SPARE_INVERTER = re.compile(r"^\s*sg13g2_inv_\d+\s+(spare_\d+_inv\d+)\s*\((.*?)\);", re.M | re.S)


def main():
    netlist, port, output = sys.argv[1:4]
    with open(netlist) as file:
        text = file.read()

    # The spare inverter's input is tied low, so the port is held at 1.
    spare = SPARE_INVERTER.search(text)
    if spare is None:
        sys.exit(f"{netlist}: no spare inverter")
    if re.search(r"\.Y\s*\(\s*\S", spare.group(2)):
        sys.exit(f"{netlist}: {spare.group(1)} already drives a net")
    tap = f"{spare.group(1)}_tap"

    buffers = [match for match in INSTANCE.finditer(text)
               if re.match(r"sg13g2_buf_", match.group(1)) and re.search(rf"\.X\s*\(\s*{re.escape(port)}\s*\)", match.group(3))]
    if len(buffers) != 1:
        sys.exit(f"{netlist}: {len(buffers)} buffers drive {port}, expected one")
    buffer = buffers[0]
    source = re.search(r"\.A\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", buffer.group(0))
    if source is None:
        sys.exit(f"{netlist}: {buffer.group(2).strip()} has no input net")

    edits = [(buffer.start(0) + source.start(1), buffer.start(0) + source.end(1), tap)]
    open_output = re.search(r"\.Y\s*\(\s*\)", spare.group(2))
    if open_output:
        edits.append((spare.start(2) + open_output.start(0), spare.start(2) + open_output.end(0), f".Y({tap})"))
    else:
        edits.append((spare.end(2), spare.end(2), f",\n    .Y({tap})"))
    body = text.find(";", text.find("module nce_top")) + 1
    edits.append((body, body, f"\n wire {tap};"))
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(output, "w") as file:
        file.write(text)
    print(f"{output}: {spare.group(1)} drives {buffer.group(2).strip()} ({port}) in place of {source.group(1).strip()}")


if __name__ == "__main__":
    main()
