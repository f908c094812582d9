#!/usr/bin/env python3
"""Copy of the routed netlist with the scan inputs of two flops in different chains swapped."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SCD = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def flop_names(chain_list):
    chains = []
    with open(chain_list) as file:
        for line in file:
            if line.startswith("chain"):
                chains.append([])
            elif line.strip():
                chains[-1].append(re.sub(r"\\([\[\]])", r"\1", line.strip()))
    return chains


def main():
    netlist, chain_list, output = sys.argv[1:4]
    chains = flop_names(chain_list)

    # Middle of the first chain and a third into the last one, so that both
    # chains change length.
    first = chains[0][len(chains[0]) // 2]
    second = chains[-1][len(chains[-1]) // 3]

    with open(netlist) as file:
        text = file.read()
    spans = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if name in (first, second):
            scd = SCD.search(match.group(0))
            if scd is None:
                sys.exit(f"{name}: no SCD pin")
            spans[name] = (match.start(0) + scd.start(1), match.start(0) + scd.end(1), scd.group(1))
    if len(spans) != 2:
        sys.exit(f"found {len(spans)} of the two flops {first} and {second}")

    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans.values())
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(output, "w") as file:
        file.write(text)
    print(f"swapped the scan inputs of {first} ({net_b.strip()} now) and {second} ({net_a.strip()} now)")


if __name__ == "__main__":
    main()
