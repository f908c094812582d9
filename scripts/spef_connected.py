#!/usr/bin/env python3
"""Nets whose extracted wires leave a pin apart from the rest.

Usage: spef_connected.py SPEF PINS REPORT

PINS lists each signal net of the DEF with its pin count, a tab between.
Every net with two pins or more must have all its pins in the extraction,
and each must reach every other through the net's resistors. Coupling
capacitors join nothing.
"""
import re
import sys


def plain(name):
    # SPEF escapes every character that is not a letter, digit or underscore,
    # and the DEF its brackets, so names are compared without the escapes
    return name.replace("\\", "")


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    expected = {}
    with open(sys.argv[2]) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"spef_connected: {sys.argv[2]}:{number}: unreadable line")
            expected[plain(fields[0])] = int(fields[1])
    if not expected:
        sys.exit(f"spef_connected: no net in {sys.argv[2]}")
    seen = set()
    names = {}
    split = []
    nets = 0
    net = None
    section = None
    with open(sys.argv[1]) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if section == "names" and re.match(r"^\*\d+$", words[0]) and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                if len(words) < 3:
                    sys.exit(f"spef_connected: {sys.argv[1]}:{number}: unreadable net line")
                net = plain(names.get(words[1], words[1]))
                pins = []
                parent = {}
                section = None
                nets += 1
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                if net is None:
                    sys.exit(f"spef_connected: {sys.argv[1]}:{number}: *END outside a net")
                roots = {find(parent, pin) for pin in pins if pin in parent} | \
                        {pin for pin in pins if pin not in parent}
                seen.add(net)
                if len(pins) > 1 and len(roots) > 1:
                    split.append((net, f"{len(pins)} pins in {len(roots)} parts"))
                elif net in expected and expected[net] > 1 and len(pins) < expected[net]:
                    split.append((net, f"{len(pins)} of its {expected[net]} pins extracted"))
                net = None
                section = None
            elif net is not None and section == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 2:
                    sys.exit(f"spef_connected: {sys.argv[1]}:{number}: unreadable pin line")
                pins.append(words[1])
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    sys.exit(f"spef_connected: {sys.argv[1]}:{number}: unreadable resistor line")
                for node in words[1:3]:
                    parent.setdefault(node, node)
                parent[find(parent, words[1])] = find(parent, words[2])
    if nets == 0:
        sys.exit(f"spef_connected: no net in {sys.argv[1]}")
    if net is not None:
        sys.exit(f"spef_connected: {sys.argv[1]} ends inside a net")
    split += [(name, f"none of its {count} pins extracted") for name, count in sorted(expected.items())
              if count > 1 and name not in seen]
    lines = [f"Nets read: {nets}, of {len(expected)} signal nets in the DEF"]
    lines += [f"FAIL net {name}: {what}" for name, what in split]
    lines.append(f"spef connected: {'FAIL' if split else 'passed'}")
    with open(sys.argv[3], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    sys.exit(1 if split else 0)


if __name__ == "__main__":
    main()
