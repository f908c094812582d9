#!/usr/bin/env python3
"""Turn the fix netlist and its spare choice into the edits of release 1.4's layout.

usage: fix_plan.py FINAL.v FINAL.def FIX_NETLIST.v FIX_MAP.csv OUT_FOLDER

Writes, in OUT_FOLDER: patched.v (release 1.4's netlist with the spares wired, for the
equivalence proof), edit.tcl (the same edits for the layout), route.list (the nets to route) and
reports/mapping.rpt.
"""

import csv
import os
import sys

from netlists import drivers_and_loads, read_def, read_fix_netlist, read_verilog_cells

# Each fix output takes the place of a net of release 1.4 at every one of that net's loads
REPLACES = {"read_status_2": "_14359_", "read_status_3": "_14391_"}
FANOUT_LIMIT = 8
NEW_PREFIX = "eco2_"


def escaped(net):
    return "\\" + net + " " if any(c in net for c in ".[]$") else net


def main():
    final_v, final_def, fix_path, map_path, out = sys.argv[1:6]
    os.makedirs(os.path.join(out, "reports"), exist_ok=True)
    cells = read_verilog_cells(final_v)
    drivers, loads = drivers_and_loads(cells)
    components, nets = read_def(final_def)
    instances, inputs, outputs = read_fix_netlist(fix_path)
    rows = [row for row in csv.reader(open(map_path)) if row and not row[0].startswith("#")]
    choice = {row[0]: dict(zip(rows[0], row)) for row in rows[1:]}

    def net_of(logical):
        if logical in ("core_clk", "core_rst_n"):
            return None
        if logical in inputs:
            return logical
        return NEW_PREFIX + logical

    # Pin changes: (instance, pin, old net, new net)
    changes = []
    for name, master, pins in instances:
        spare = choice[name]["spare"]
        placing = dict(item.split(":") for item in choice[name]["pins"].split())
        spare_master, spare_pins = cells[spare]
        if spare_master != choice[name]["spare_master"]:
            raise SystemExit(f"fix_plan: {spare} is a {spare_master}, the map says {choice[name]['spare_master']}")
        for logical, net in pins.items():
            if net.startswith("1'b"):
                continue
            target = net_of(net)
            if target is None:
                continue
            physical = placing[logical]
            changes.append((spare, physical, spare_pins.get(physical), target))
    for output, old in REPLACES.items():
        for instance, master, pin in loads[old]:
            changes.append((instance, pin, old, NEW_PREFIX + output))

    # Every spare input not named by the fix stays on its tie net
    used_spares = {choice[name]["spare"] for name in choice}
    changed_pins = {(instance, pin) for instance, pin, _, _ in changes}
    still_tied = []
    for spare in sorted(used_spares):
        for pin, net in cells[spare][1].items():
            if (spare, pin) not in changed_pins and pin not in ("CLK", "RESET_B") and pin not in ("X", "Y", "Q"):
                if not net.startswith("spare_"):
                    raise SystemExit(f"fix_plan: {spare}/{pin} is on {net}, not a tie net")
                still_tied.append((spare, pin, net))

    # Nets whose pins change are routed again whole; none may reach a kept layer
    new_nets = sorted({new for _, _, _, new in changes if new.startswith(NEW_PREFIX)})
    old_nets = sorted({old for _, _, old, _ in changes if old} | {new for _, _, _, new in changes if not new.startswith(NEW_PREFIX)})
    for net in old_nets:
        info = nets[net]
        if set(info["layers"]) & {"Metal5", "TopMetal1", "TopMetal2"} or any(v.startswith(("Via4", "TopVia")) for v in info["vias"]):
            raise SystemExit(f"fix_plan: {net} reaches a kept layer and can't be routed again")

    # Patched netlist
    text = open(final_v).read()
    lines = text.split("\n")
    edits = {}
    for instance, pin, old, new in changes:
        edits.setdefault(instance, {})[pin] = new
    out_lines = []
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("sg13g2_") or stripped.startswith("RM_"):
            words = stripped.split()
            name = words[1].lstrip("\\")
            current = name if name in edits else None
            if current:
                master, pins = cells[current]
                body = ",\n    ".join(f".{pin}({escaped(edits[current].get(pin, net))})" for pin, net in pins.items())
                for pin, net in edits[current].items():
                    if pin not in pins:
                        body += f",\n    .{pin}({escaped(net)})"
                out_lines.append(f" {master} {words[1]} ({body});")
                if stripped.endswith(");"):
                    current = None
                continue
        if current:
            if stripped.endswith(");"):
                current = None
            continue
        out_lines.append(line)
    patched = "\n".join(out_lines)
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    marker = patched.index(" wire ")
    patched = patched[:marker] + declarations + patched[marker:]
    open(os.path.join(out, "patched.v"), "w").write(patched)

    # Layout edits
    with open(os.path.join(out, "edit.tcl"), "w") as tcl:
        tcl.write("# Generated by eco2/fix_plan.py; do not edit\n")
        tcl.write(f"set eco2_new_nets {{{' '.join(new_nets)}}}\n")
        tcl.write(f"set eco2_old_nets {{{' '.join(old_nets)}}}\n")
        tcl.write("set eco2_pin_changes {\n")
        for instance, pin, old, new in changes:
            tcl.write(f"    {{{instance}}} {pin} {{{old or ''}}} {{{new}}}\n")
        tcl.write("}\n")
    with open(os.path.join(out, "route.list"), "w") as route:
        route.write("# Generated by eco2/fix_plan.py; do not edit\n")
        for net in new_nets + old_nets:
            def_name = net.replace("[", "\\[").replace("]", "\\]")
            route.write(f"route {def_name}\n")

    # Mapping report
    def position(instance):
        return components[instance][1], components[instance][2]

    report = []
    report.append("Release 1.5 fix on release 1.4's spares (generated by eco2/fix_plan.py)")
    report.append("")
    report.append(f"Fix cells {len(instances)} on {len({choice[n]['cluster'] for n in choice})} clusters; "
                  f"nets new {len(new_nets)}, nets of release 1.4 routed again {len(old_nets)}, "
                  f"pins moved {len(changes)}, spare inputs left tied {len(still_tied)}")
    report.append("")
    report.append(f"{'fix cell':<16} {'spare':<18} {'master':<18} {'cluster':>7} {'farthest pin um':>16}")
    terminals = {}
    for instance, pin, old, new in changes:
        terminals.setdefault(new, []).append(instance)
    for net in new_nets + old_nets:
        for instance, _ in nets.get(net, {"pins": []})["pins"]:
            if instance in components:
                terminals.setdefault(net, []).append(instance)
    for name, master, pins in instances:
        spare = choice[name]["spare"]
        x, y = position(spare)
        farthest = 0.0
        for net in {net_of(n) for n in pins.values() if not n.startswith("1'b") and net_of(n)}:
            for other in terminals.get(net, []):
                ox, oy = position(other)
                farthest = max(farthest, abs(ox - x) + abs(oy - y))
        report.append(f"{name:<16} {spare:<18} {choice[name]['spare_master']:<18} {choice[name]['cluster']:>7} {farthest:16.1f}")
    report.append("")
    report.append("New nets, half perimeter of their pins before routing (the route report gives the wire)")
    for net in new_nets:
        points = [position(i) for i in set(terminals.get(net, []))]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        report.append(f"  {net:<30} pins {len(points):>2}  {max(xs) - min(xs) + max(ys) - min(ys):8.1f} um")
    report.append("")
    report.append(f"Nets of release 1.4 that change, with their loads before and after (limit {FANOUT_LIMIT})")
    over = 0
    for net in old_nets:
        before = len(loads.get(net, []))
        gained = sum(1 for _, _, _, new in changes if new == net)
        lost = sum(1 for _, _, old, _ in changes if old == net)
        after = before + gained - lost
        kind = "tie" if net.startswith("spare_") else "tapped" if gained else "moved from"
        flag = "" if after <= FANOUT_LIMIT else "  OVER THE LIMIT"
        over += after > FANOUT_LIMIT
        report.append(f"  {net:<30} {kind:<10} {before:>2} -> {after:>2}  layers {' '.join(nets[net]['layers'])}{flag}")
    report.append("")
    report.append("Spare inputs left on their tie nets")
    for spare, pin, net in still_tied:
        report.append(f"  {spare}/{pin} on {net}")
    open(os.path.join(out, "reports", "mapping.rpt"), "w").write("\n".join(report) + "\n")
    if over:
        raise SystemExit(f"fix_plan: {over} nets over the fanout limit, see the mapping report")
    print(f"fix_plan: {len(changes)} pin changes, {len(new_nets)} new nets, {len(old_nets)} nets routed again")


if __name__ == "__main__":
    main()
