#!/usr/bin/env python3
"""Copy of a block's LEF with the ports of two pins swapped and a third pin's shapes moved to another layer."""

import re
import sys


def port_span(lines, pin):
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
    if start is None:
        sys.exit(f"q1p_lef_pins_bad.py: no pin {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", pin])
    ports = [index for index in range(start, end) if lines[index].strip() == "PORT"]
    if len(ports) != 1:
        sys.exit(f"q1p_lef_pins_bad.py: pin {pin} has {len(ports)} ports")
    port_end = next(index for index in range(ports[0] + 1, end) if lines[index].strip() == "END")
    return ports[0], port_end + 1


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: q1p_lef_pins_bad.py BLOCK.lef PIN_A PIN_B LAYER_PIN LAYER OUT.lef")
    lef_path, first, second, layer_pin, layer, out_path = sys.argv[1:]
    with open(lef_path) as lef:
        lines = lef.read().split("\n")

    # Later span first, so the earlier one's indices still hold
    spans = sorted([(port_span(lines, first), first), (port_span(lines, second), second)])
    (early_start, early_end), _ = spans[0]
    (late_start, late_end), _ = spans[1]
    early, late = lines[early_start:early_end], lines[late_start:late_end]
    lines[late_start:late_end] = early
    lines[early_start:early_end] = late

    start, end = port_span(lines, layer_pin)
    changed = 0
    for index in range(start, end):
        lines[index], count = re.subn(r"^(\s*LAYER )\S+( ;)", r"\g<1>" + layer + r"\g<2>", lines[index])
        changed += count
    if changed == 0:
        sys.exit(f"q1p_lef_pins_bad.py: pin {layer_pin} has no LAYER line")

    with open(out_path, "w") as lef:
        lef.write("\n".join(lines))
    print(f"{out_path}: ports of {first} and {second} swapped, {layer_pin} on {layer}")


if __name__ == "__main__":
    main()
