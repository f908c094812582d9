#!/usr/bin/env python3
"""Scan chain lengths and inversions for the shift simulation."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = text.find("module nce_top")
    if module < 0:
        sys.exit(f"{path}: no module nce_top")
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text, module):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        instances[clean(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (clean(name), pin)
    return instances, drivers


def read_list(path):
    chains = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            elif chains:
                # The layout database escapes the brackets in a flop's name.
                chains[-1]["flops"].append(re.sub(r"\\([\[\]])", r"\1", words[0]))
            else:
                sys.exit(f"{path}: flop before the first chain line")
    return chains


def is_flop(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def trace(chain, instances, drivers):
    """Walk from scan_out back to a scan input, counting flops and inversions."""
    net = chain["scan_out"]
    flops = []
    inversions = 0
    for _ in range(200000):
        if net.startswith("scan_in["):
            return flops[::-1], inversions, net
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], inversions, f"undriven net {net}"
        name, pin = driver
        cell, pins = instances[name]
        if is_flop(cell):
            flops.append(name)
            if pin == "Q_N":
                inversions += 1
            net = pins.get("SCD")
            if net is None:
                return flops[::-1], inversions, f"{name} has no SCD"
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif re.match(r"sg13g2_inv", cell):
            inversions += 1
            net = pins["A"]
        else:
            return flops[::-1], inversions, f"{cell} {name}"
    return flops[::-1], inversions, "loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("package")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    chains = read_list(args.chain_list)
    if not chains:
        sys.exit(f"{args.chain_list}: no chains")
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["length"] != len(chain["flops"]):
            sys.exit(f"{args.chain_list}: chain {chain['index']} is malformed")

    # The lengths come from the list, the inversions from the netlist. A trace
    # that disagrees with the list is only reported here, because the shift
    # itself is the check and has to see the fault.
    print(f"{'chain':>5} {'domain':>9} {'listed':>6} {'traced':>6} {'inv':>3}  start")
    for chain in chains:
        flops, inversions, start = trace(chain, instances, drivers)
        chain["inversions"] = inversions
        agrees = start == chain["scan_in"] and flops == chain["flops"]
        print(f"{chain['index']:>5} {chain['domain']:>9} {chain['length']:>6} {len(flops):>6} "
              f"{inversions:>3}  {start}{'' if agrees else '  (differs from the list)'}")

    with open(args.package, "w") as file:
        count = len(chains)
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
        file.write("package scan_chains_pkg;\n")
        file.write(f"    localparam int CHAINS = {count};\n")
        file.write(f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        file.write(f"    localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        file.write("endpackage\n")


if __name__ == "__main__":
    main()
