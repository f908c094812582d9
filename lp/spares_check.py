#!/usr/bin/env python3
# Check of release 1.6's spare cells on its final DEF

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_layout import DOMAINS, SPARE, TIE_NET, FlowLayout, kit_lefs, spare_masters  # noqa: E402
from layout import CLOCK_GATE_PREFIXES  # noqa: E402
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
    parser.add_argument("--reset-stub", type=float,
                        help="longest distance from a spare flop to the nearest other pin of its reset net")
    parser.add_argument("--fanout", type=int, help="most loads on a net that a spare or a spare reset buffer joins")
    parser.add_argument("--free-margin", type=float,
                        help="free-running spare flops allowed over the core rule's count and the flops with no "
                             "gate's registers of their domain within reach, as a fraction of those")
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

    flops = [name for name in spares if SPARE.match(name).group(2) == "flop"
             and layout.pin_nets.get((name, "CLK")) in tree and layout.pin_nets.get((name, "RESET_B")) in resets]

    # Reset stubs
    if args.reset_stub is not None:
        stubs = []
        for name in flops:
            net = layout.pin_nets[(name, "RESET_B")]
            # Another spare flop on the net is no anchor, since a pair could
            # sit together on a net whose own loads lie far away.
            others = [where[inst] for inst, _pin in layout.nets[net] if inst != "PIN" and not SPARE.match(inst)]
            stub = min((float(np.abs(np.array(other) - where[name]).sum()) for other in others), default=math.inf)
            stubs.append((stub, name, net))
            if stub > args.reset_stub:
                faults.append(f"{name} has a reset stub of {stub:.1f} um on {net}, over {args.reset_stub:.0f} um")
        if stubs:
            stub, name, net = max(stubs)
            lines.append(f"Longest reset stub of a spare flop: {stub:.1f} um, {name} on {net}")

    # Fanout of the nets that the spares join
    # A spare flop's reset net whose driver drives only spare flops is a
    # reset buffer's output, and the net that feeds the buffer counts too.
    if args.fanout is not None:
        joined = {net for (inst, _pin), net in layout.pin_nets.items() if inst in layout.cells and SPARE.match(inst)}
        for name in flops:
            source = layout.driver(layout.pin_nets[(name, "RESET_B")])
            if source is not None and all(SPARE.match(inst) for inst, _pin in layout.loads(layout.pin_nets[source])):
                joined.update(net for (inst, pin), net in layout.pin_nets.items()
                              if inst == source[0] and pin != source[1])
        widest = max(joined, key=lambda net: len(layout.loads(net)))
        lines.append(f"Most loads on a net that a spare joins: {len(layout.loads(widest))}, {widest} "
                     f"({len(joined)} nets)")
        for net in sorted(joined):
            if len(layout.loads(net)) > args.fanout:
                faults.append(f"net {net} has {len(layout.loads(net))} loads, over {args.fanout}")

    # Free-running bound
    # The core rule's count is the fewest spare flops, one a cluster at
    # most, that put a flop within reach of every core-domain logic cell. A
    # spare flop's gate distance leaves out the gates in front of SRAM
    # capture registers, which take no spare flop, and the spare flops
    # themselves.
    if args.free_margin is not None:
        running = [name for name in flops if not tree[layout.pin_nets[(name, "CLK")]]["gated"]]
        points = np.array([where[name] for name in core])
        places = np.array([where[name] for name in flops])
        reaches = (np.abs(places[:, None, 0] - points[None, :, 0])
                   + np.abs(places[:, None, 1] - points[None, :, 1])) <= args.reach
        covered = np.zeros(len(core), dtype=int)
        chosen = []
        while (covered == 0).any():
            gains = reaches.astype(np.float32) @ (covered == 0).astype(np.float32)
            for index in chosen:
                cluster = SPARE.match(flops[index]).group(1)
                gains[[other for other, name in enumerate(flops) if SPARE.match(name).group(1) == cluster]] = -1
            best = int(np.argmax(gains))
            if gains[best] <= 0:
                faults.append(f"{(covered == 0).sum()} core-domain logic cells have no spare flop within "
                              f"{args.reach:.0f} um")
                break
            chosen.append(best)
            covered += reaches[best]
        for index in sorted(chosen, key=lambda index: reaches[index].sum()):
            if (covered - reaches[index]).min() >= 1:
                covered -= reaches[index]
                chosen.remove(index)
        captures = layout.macro_captures()
        registers = {domain: [] for domain in DOMAINS}
        for name, cell in layout.cells.items():
            clock = layout.pin_nets.get((name, "CLK"))
            if not cell["master"].startswith(CLOCK_GATE_PREFIXES) or clock not in tree:
                continue
            sinks = [sink for sink in layout.gate_sinks(name) if not SPARE.match(sink)]
            if sinks and not set(sinks) & captures:
                registers[tree[clock]["domain"]].extend(where[sink] for sink in sinks)
        far = []
        for name in flops:
            domain = tree[layout.pin_nets[(name, "CLK")]]["domain"]
            found = np.array(registers[domain]).reshape(-1, 2)
            distance = float(np.abs(found - where[name]).sum(axis=1).min()) if len(found) else math.inf
            if distance > args.reach:
                far.append((name, domain, distance))
        bound = math.floor((len(chosen) + len(far)) * (1 + args.free_margin) + 1e-9)
        lines.append(f"Free-running spare flops: {len(running)}, bound {bound}: core rule {len(chosen)}, with no "
                     f"gate's registers of their domain within {args.reach:.0f} um {len(far)}, plus "
                     f"{args.free_margin:.0%}")
        # The bound adds the two counts, as the specification gives it. A
        # flop can stand in both groups, and the report says how many do.
        both = len({flops[index] for index in chosen} & {name for name, _domain, _distance in far})
        lines.append(f"Spare flops in both groups: {both}")
        lines += [f"No gate within {args.reach:.0f} um: {name} ({domain}), nearest gate's register {distance:.1f} um"
                  for name, domain, distance in far]
        if len(running) > bound:
            faults.append(f"{len(running)} free-running spare flops, over the bound of {bound}")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"spares check: {'FAIL' if faults else 'passed'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
