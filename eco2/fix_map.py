#!/usr/bin/env python3
"""Choose a spare cell for each cell of the fix netlist, and write the choice as a CSV.

usage: fix_map.py FINAL.v FINAL.def SPARE_MAP.csv FIX_NETLIST.v AVOID.txt OUT.csv

AVOID lists spares that the route found no way into, one a line with its reason.
"""

import math
import random
import sys

from netlists import drivers_and_loads, read_def, read_fix_netlist, read_spare_map, read_verilog_cells

# Logical pins of each fix master on each spare master that can take it. Pins not named stay on
# their tie net.
PLACINGS = {
    "sg13g2_nand2_1": {
        "sg13g2_nand2_1": {"A": "A", "B": "B", "Y": "Y"},
        "sg13g2_a21oi_1": {"A": "A1", "B": "A2", "Y": "Y"},
        "sg13g2_o21ai_1": {"A": "A1", "B": "B1", "Y": "Y"},
    },
    "sg13g2_nor2_1": {"sg13g2_nor2_1": {"A": "A", "B": "B", "Y": "Y"}},
    "sg13g2_mux2_1": {"sg13g2_mux2_1": {"A0": "A0", "A1": "A1", "S": "S", "X": "X"}},
    "sg13g2_o21ai_1": {"sg13g2_o21ai_1": {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"}},
    "sg13g2_sdfrbpq_1": {"sg13g2_sdfrbpq_1": {"D": "D", "SCD": "SCD", "SCE": "SCE", "Q": "Q"}},
}
# Tapped nets whose wire costs more: reg_wdata[3] feeds the die map refusal's compare, which has
# 1.3 ns of setup in release 1.4, so its new load sits as near its flop as the spares allow.
WEIGHTS = {"u_apb_bridge.reg_wdata[3]": 4.0}
KEPT_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
KEPT_VIAS = ("Via4", "TopVia1", "TopVia2")
REACH_UM = 160.0


def reaches_kept_layer(net):
    return bool(KEPT_LAYERS & set(net["layers"])) or any(via.startswith(KEPT_VIAS) for via in net["vias"])


def root_of(net, cells, drivers):
    """First driver behind buffers and inverters, or the port."""
    for _ in range(60):
        if net not in drivers:
            return ("port", net)
        name, master, _ = drivers[net]
        if "buf" not in master and "inv" not in master:
            return (master, name)
        net = cells[name][1]["A"]
    raise SystemExit(f"fix_map: no root found behind {net}")


def main():
    final_v, final_def, spare_map_path, fix_path, avoid_path, out_path = sys.argv[1:7]
    cells = read_verilog_cells(final_v)
    drivers, loads = drivers_and_loads(cells)
    components, nets = read_def(final_def)
    spares = read_spare_map(spare_map_path)
    instances, inputs, outputs = read_fix_netlist(fix_path)

    # Tapped nets must keep Metal5 and above as they are, so none may reach them today
    for net in inputs:
        if net in ("core_clk", "core_rst_n"):
            continue
        if net not in nets:
            raise SystemExit(f"fix_map: input {net} is not a net of release 1.4")
        if reaches_kept_layer(nets[net]):
            raise SystemExit(f"fix_map: input {net} reaches a kept layer ({nets[net]['layers']})")

    # Spares whose tie nets reach a kept layer stay out
    tie_of = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            tie_of.setdefault(instance, set()).add(name)
    barred = set()
    for spare in spares:
        for net in tie_of.get(spare["name"], ()):
            if net.startswith("spare_") and reaches_kept_layer(nets[net]):
                barred.add(spare["name"])

    for line in open(avoid_path):
        words = line.split("#", 1)[0].split()
        if words:
            barred.add(words[0])

    # Fix flops: core clock with no gate in front, and the core reset
    reference = cells["u_regs.cfg_enable$_DFFE_PP0P_"][1]["RESET_B"]
    core_reset = root_of(reference, cells, drivers)
    qualified_flops = set()
    for spare in spares:
        if spare["kind"] != "flop" or spare["name"] in barred:
            continue
        clock, reset = cells[spare["name"]][1]["CLK"], cells[spare["name"]][1]["RESET_B"]
        if root_of(clock, cells, drivers) == ("port", "core_clk") and root_of(reset, cells, drivers) == core_reset:
            qualified_flops.add(spare["name"])

    # Candidates near the nets that the fix taps
    tapped = [net for net in inputs if net not in ("core_clk", "core_rst_n")]
    anchor_x = sum(components[drivers[net][0]][1] for net in tapped) / len(tapped)
    anchor_y = sum(components[drivers[net][0]][2] for net in tapped) / len(tapped)
    position = {spare["name"]: (float(spare["x_um"]), float(spare["y_um"])) for spare in spares}
    candidates = {}
    for name, master, pins in instances:
        kinds = PLACINGS[master]
        options = []
        for spare in spares:
            if spare["master"] not in kinds or spare["name"] in barred:
                continue
            if master == "sg13g2_sdfrbpq_1" and spare["name"] not in qualified_flops:
                continue
            x, y = position[spare["name"]]
            if abs(x - anchor_x) + abs(y - anchor_y) <= 2 * REACH_UM:
                options.append(spare["name"])
        if not options:
            raise SystemExit(f"fix_map: no spare can take {name} ({master})")
        candidates[name] = sorted(options)

    # Nets: fix instances on them, and the fixed cells of release 1.4
    terminals = {}
    fixed = {}
    for name, master, pins in instances:
        for pin, net in pins.items():
            if net.startswith("1'b") or net in ("core_clk", "core_rst_n"):
                continue
            terminals.setdefault(net, []).append(name)
    for net in tapped:
        fixed[net] = [components[drivers[net][0]][1:3]]
    moves = {"read_status_2": "_14359_", "read_status_3": "_14391_"}
    for output, old_net in moves.items():
        reader = [load for load in loads[old_net]][0][0]
        fixed[output] = [components[reader][1:3]]

    def length(assign):
        total = 0.0
        for net, names in terminals.items():
            points = [position[assign[name]] for name in names] + fixed.get(net, [])
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            total += WEIGHTS.get(net, 1.0) * (max(xs) - min(xs) + max(ys) - min(ys))
        return total

    # Annealing from several seeded starts; the result is repeatable
    generator = random.Random(15)
    best = None
    names = [name for name, _, _ in instances]
    for start in range(20):
        assign = {}
        used = set()
        for name in names:
            choice = generator.choice([spare for spare in candidates[name] if spare not in used])
            assign[name] = choice
            used.add(choice)
        cost = length(assign)
        temperature = 200.0
        for _ in range(30000):
            name = generator.choice(names)
            new = generator.choice(candidates[name])
            old = assign[name]
            if new == old:
                continue
            holder = [other for other, spare in assign.items() if spare == new]
            if holder and old not in candidates[holder[0]]:
                continue
            if holder:
                assign[holder[0]] = old
            assign[name] = new
            trial = length(assign)
            if trial <= cost or generator.random() < math.exp((cost - trial) / temperature):
                cost = trial
            else:
                assign[name] = old
                if holder:
                    assign[holder[0]] = new
            temperature = max(0.5, temperature * 0.9997)
        if best is None or cost < best[0]:
            best = (cost, dict(assign))

    cost, assign = best
    spare_rows = {spare["name"]: spare for spare in spares}
    with open(out_path, "w") as out:
        out.write(f"# Generated by eco2/fix_map.py from {final_def}, {spare_map_path}, {fix_path} and {avoid_path}; "
                  "do not edit\n")
        out.write("instance,master,spare,spare_master,cluster,x_um,y_um,pins\n")
        for name, master, pins in instances:
            spare = spare_rows[assign[name]]
            placing = PLACINGS[master][spare["master"]]
            pin_text = " ".join(f"{logical}:{placing[logical]}" for logical in sorted(placing))
            out.write(f"{name},{master},{spare['name']},{spare['master']},{spare['cluster']},"
                      f"{spare['x_um']},{spare['y_um']},{pin_text}\n")
    print(f"fix_map: {len(instances)} cells on {len(set(spare_rows[s]['cluster'] for s in assign.values()))} "
          f"clusters, {cost:.0f} um of estimated wire")


if __name__ == "__main__":
    main()
