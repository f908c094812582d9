#!/usr/bin/env python3
"""Layer report of the metal fix's new wiring, and its check against the edited DEF."""

import argparse
import os
import sys

# The check runs from the repository: no bytecode folder beside it
sys.dont_write_bytecode = True

from splice import fail, read_lef_vias, read_nets, read_route_list, read_vias, wiring_elements

# Layers that the fix may draw on; every other layer's mask is frozen
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
TOOL = "fix check"


def masked(lines, nets, names):
    """The DEF's lines with each listed net's block replaced by its name."""
    blocks = {nets[name].start: (nets[name].end, name) for name in names}
    out = []
    index = 0
    while index < len(lines):
        if index in blocks:
            end, name = blocks[index]
            out.append((index, f"<net {name}>\n"))
            index = end + 1
        else:
            out.append((index, lines[index]))
            index += 1
    return out


def bare(lines):
    """Lines without the ';' that ends a net, which moves when wiring is added."""
    return [line.rstrip().rstrip(";").rstrip() for line in lines]


def via_layers(name, lef_vias, def_vias):
    if name in def_vias:
        return def_vias[name][1]
    return lef_vias.get(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="edited DEF given to the fix route")
    parser.add_argument("spliced", help="spliced DEF")
    parser.add_argument("route_list", help="route list of the fix")
    parser.add_argument("report", help="layer report written here")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("FLOW_LEFS", "").split(),
                        help="LEFs that define the vias (default: $FLOW_LEFS)")
    args = parser.parse_args()

    if not args.lef:
        fail(TOOL, "no LEF given and FLOW_LEFS is not set, so the via layers are unknown")
    lef_vias = read_lef_vias(args.lef)
    if not lef_vias:
        fail(TOOL, f"the LEFs {args.lef} define no via")
    entries = read_route_list(args.route_list, TOOL)
    with open(args.edited) as file:
        edited = file.readlines()
    with open(args.spliced) as file:
        spliced = file.readlines()
    edited_nets = read_nets(edited, args.edited, TOOL)
    spliced_nets = read_nets(spliced, args.spliced, TOOL)
    def_vias = read_vias(spliced)
    faults = []

    # Everything outside the listed nets
    missing = [name for name in entries if name not in edited_nets or name not in spliced_nets]
    if missing:
        fail(TOOL, f"listed nets missing from a DEF: {' '.join(missing)}")
    before = masked(edited, edited_nets, entries)
    after = masked(spliced, spliced_nets, entries)
    for (line_before, text_before), (line_after, text_after) in zip(before, after):
        if text_before != text_after:
            faults.append(f"{args.spliced}:{line_after + 1} differs from {args.edited}:{line_before + 1} "
                          f"outside the listed nets: {text_after.strip()[:100]}")
            break
    if len(before) != len(after):
        faults.append(f"{args.spliced} has {len(after)} lines outside the listed nets, {args.edited} {len(before)}")

    # New wiring of each listed net
    rows = []
    for name, anchor in entries.items():
        old = edited_nets[name]
        new = spliced_nets[name]
        if bare(old.header(edited)) != bare(new.header(spliced)):
            faults.append(f"{name}: its connections differ from {args.edited}")
        held = old.wiring(edited)
        wiring = new.wiring(spliced)
        if anchor is None:
            if held:
                faults.append(f"{name}: routed whole, but {args.edited} gives it wiring")
            added = wiring
        else:
            if not held:
                faults.append(f"{name}: a branch, but {args.edited} gives it no wiring")
            if bare(wiring[:len(held)]) != bare(held):
                faults.append(f"{name}: its held wiring differs from {args.edited}")
            added = wiring[len(held):]
        if not added:
            faults.append(f"{name}: no new wiring")
        lengths = {}
        vias = {}
        for kind, shape, value in wiring_elements(added):
            if kind == "via":
                layers = via_layers(shape, lef_vias, def_vias)
                if not layers:
                    faults.append(f"{name}: via {shape} is defined neither in the LEFs nor in the DEF")
                    continue
                for layer in layers:
                    if layer not in ALLOWED:
                        faults.append(f"{name}: via {shape} touches {layer}")
                cut = next((layer for layer in layers if layer.startswith(("Via", "TopVia"))), shape)
                vias[cut] = vias.get(cut, 0) + 1
            else:
                if shape not in ALLOWED:
                    faults.append(f"{name}: {kind} on {shape}")
                lengths[shape] = lengths.get(shape, 0) + value
        label = name if anchor is None else f"{name} (branch from {anchor})"
        rows.append((label, lengths, vias))

    # Report
    with open(args.report, "w") as report:
        report.write(f"# Written by eco2/fix_check.py from {args.edited} and {args.spliced}\n")
        report.write(f"{'net':60} {'um':>9}  layers (um) and vias\n")
        for label, lengths, vias in rows:
            total = sum(lengths.values()) / 1000
            layers = " ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(lengths.items()))
            cuts = " ".join(f"{cut} {count}" for cut, count in sorted(vias.items()))
            report.write(f"{label:60} {total:9.1f}  {layers}  {cuts}\n")
        report.write(f"\nFaults: {len(faults)}\n")
        for fault in faults:
            report.write(f"  {fault}\n")
    with open(args.report) as report:
        print(report.read(), end="")
    if faults:
        fail(TOOL, f"{len(faults)} faults, see {args.report}")
    print(f"{TOOL}: only the {len(entries)} listed nets changed, all on Metal1 to Metal4 and Via1 to Via3")


if __name__ == "__main__":
    main()
