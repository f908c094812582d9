#!/usr/bin/env python3
# Check of release 1.6's spare cells on its final DEF

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_layout import SPARE, TIE_NET, FlowLayout, kit_lefs, spare_masters  # noqa: E402
from coverage import centre, components  # noqa: E402
from plan import TIE_FANOUT, UNTIED_PINS  # noqa: E402


def nearest_two(points, places):
    distance = np.abs(points[:, None, 0] - places[None, :, 0]) + np.abs(points[:, None, 1] - places[None, :, 1])
    order = np.argsort(distance, axis=1, kind="stable")[:, :3]
    return order, np.take_along_axis(distance, order, axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--lefs", nargs="*")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--compact", type=float, default=20.0)
    args = parser.parse_args()

    try:
        layout = FlowLayout(args.def_file, kit_lefs(args.lefs))
        units, placed = components(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"spares check: FAIL, can't read {args.def_file}: {error}")
        sys.exit(1)
    sizes = layout.sizes
    where = {cell[0]: centre(cell, units, sizes) for cell in placed if cell[2] is not None and cell[1] in sizes}
    faults = [f"net {net} names {inst}/{pin}, a component that the DEF lacks" for net, inst, pin in layout.dangling[:5]]
    if len(layout.dangling) > 5:
        faults.append(f"and {len(layout.dangling) - 5} more net pins of missing components")

    # Names and masters
    masters = spare_masters()
    clusters = {}
    for name, cell in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None:
            faults.append(f"{name} is not named spare_<cluster>_<kind><n>")
            continue
        label = f"{match.group(2)}{match.group(3)}"
        if masters.get(label) != cell["master"]:
            faults.append(f"{name} is a {cell['master']}, not a {masters.get(label, 'spare of the mix')}")
        clusters.setdefault(int(match.group(1)), []).append(name)
    for cluster, names in sorted(clusters.items()):
        if len(names) != len(masters):
            faults.append(f"cluster {cluster} holds {len(names)} spares, not {len(masters)}")
    if len(clusters) < 2:
        faults.append(f"{len(clusters)} spare clusters")
    spares = [name for names in clusters.values() for name in names]

    # Tied inputs, tie nets, and no spare output in use
    # A spare's every input but its clock and reset hangs on a tie net of its
    # cluster, and no spare drives anything, so no spare flop is in a chain.
    for name in spares:
        master = layout.cells[name]["master"]
        cluster = int(SPARE.match(name).group(1))
        for pin, direction in sorted(layout.pin_directions[master].items()):
            net = layout.pin_nets.get((name, pin))
            if direction == "OUTPUT":
                loads = [] if net is None else [load for load in layout.loads(net)]
                if loads and not (master == "sg13g2_tielo" and all(SPARE.match(inst) for inst, _pin in loads)):
                    faults.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
            elif direction == "INPUT" and pin not in UNTIED_PINS and master != "sg13g2_antennanp":
                tie = TIE_NET.match(net or "")
                source = layout.driver(net) if net else None
                if not tie or int(tie.group(1)) != cluster or source is None \
                        or layout.cells[source[0]]["master"] != "sg13g2_tielo" or not SPARE.match(source[0]):
                    faults.append(f"{name}/{pin} is not tied")
    for net in layout.nets:
        if TIE_NET.match(net) and len(layout.loads(net)) > TIE_FANOUT:
            faults.append(f"tie net {net} has {len(layout.loads(net))} loads, over {TIE_FANOUT}")

    # Spare flops' clocks and resets
    tree = layout.clock_tree()
    resets = layout.reset_nets()
    domains = layout.domains(tree)
    free_running = []
    for name in spares:
        if layout.cells[name]["master"] != masters["flop0"] or SPARE.match(name).group(2) != "flop":
            continue
        clock = layout.pin_nets.get((name, "CLK"))
        reset = layout.pin_nets.get((name, "RESET_B"))
        if clock not in tree or reset not in resets:
            faults.append(f"{name} is not on a clock tree net and a reset net")
        elif tree[clock]["domain"] != resets[reset]:
            faults.append(f"{name} is clocked in {tree[clock]['domain']} and reset from {resets[reset]}")
        elif tree[clock]["domain"] == "core" and not tree[clock]["gated"]:
            free_running.append(name)

    # Compact clusters
    means = {}
    spread = (0.0, None)
    for cluster, names in sorted(clusters.items()):
        means[cluster] = np.mean([where[name] for name in names], axis=0)
        for name in names:
            distance = float(np.abs(np.array(where[name]) - means[cluster]).sum())
            if distance > spread[0]:
                spread = (distance, name)
            if distance > args.compact:
                faults.append(f"{name} lies {distance:.1f} um from its cluster's mean, over {args.compact:.0f} um")

    # Coverage
    logic = layout.logic_cells()
    numbers = sorted(means)
    places = np.array([means[cluster] for cluster in numbers])
    groups = {"logic cell": (logic, np.array([where[name] for name in logic])),
              "port pin": (list(layout.ports), np.array(list(layout.ports.values())))}
    lines = [f"Spare check of {args.def_file}",
             f"Spares: {len(spares)} in {len(clusters)} clusters; largest distance from a spare to its cluster's "
             f"mean {spread[0]:.1f} um ({spread[1]})"]
    loss = np.zeros(len(numbers))
    for label, (names, points) in groups.items():
        order, ranked = nearest_two(points, places)
        worst = int(np.argmax(ranked[:, 1]))
        lines.append(f"Largest second nearest cluster from a {label}: {ranked[worst, 1]:.1f} um, {names[worst]}, "
                     f"cluster {numbers[order[worst, 1]]} ({len(names)} {label}s)")
        misses = np.flatnonzero(ranked[:, 1] > args.reach)
        for index in misses[:10]:
            faults.append(f"{label} {names[index]} has its second nearest cluster {ranked[index, 1]:.1f} um away, "
                          f"over {args.reach:.0f} um")
        if len(misses) > 10:
            faults.append(f"and {len(misses) - 10} more {label}s without two clusters within {args.reach:.0f} um")
        for column in range(len(numbers)):
            hit = (order[:, 0] == column) | (order[:, 1] == column)
            loss[column] = max(loss[column], np.where(hit, ranked[:, 2], ranked[:, 1]).max())
    costliest = int(np.argmax(loss))
    lines.append(f"Costliest cluster: {numbers[costliest]}, largest second nearest distance without it "
                 f"{loss[costliest]:.1f} um")

    # Free-running core spare flops
    core = [name for name in logic if "core" in domains.get(name, ())]
    lines.append(f"Free-running core spare flops: {len(free_running)}, core-domain logic cells: {len(core)}")
    if free_running and core:
        points = np.array([where[name] for name in core])
        flops = np.array([where[name] for name in free_running])
        order, ranked = nearest_two(points, flops)
        worst = int(np.argmax(ranked[:, 0]))
        lines.append(f"Largest distance from a core-domain logic cell to a free-running core spare flop: "
                     f"{ranked[worst, 0]:.1f} um, {core[worst]}, {free_running[order[worst, 0]]}")
        misses = np.flatnonzero(ranked[:, 0] > args.reach)
        for index in misses[:10]:
            faults.append(f"core-domain cell {core[index]} has no free-running core spare flop within "
                          f"{args.reach:.0f} um, the nearest {ranked[index, 0]:.1f} um away")
        if len(misses) > 10:
            faults.append(f"and {len(misses) - 10} more core-domain cells without a free-running core spare flop")
        sole = [np.where(order[:, 0] == column, ranked[:, 1] if ranked.shape[1] > 1 else np.inf, ranked[:, 0]).max()
                for column in range(len(free_running))]
        costliest = int(np.argmax(sole))
        lines.append(f"Costliest free-running spare flop: {free_running[costliest]}, largest distance without it "
                     f"{sole[costliest]:.1f} um")
    else:
        faults.append("no free-running core spare flop or no core-domain logic cell")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"spares check: {'FAIL' if faults else 'passed'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
