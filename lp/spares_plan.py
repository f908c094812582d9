#!/usr/bin/env python3
# Spare cluster plan for release 1.6, made inside the tree stage from the
# placed layout with its port buffers in

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_layout import PORT_CLOCKS, FlowLayout, FreeRows, kit_lefs  # noqa: E402
from plan import (CLUSTER, RESET_TRUNK_PENALTY, TIE_FANOUT, PackError, cell_centre, cluster_centre, cluster_width,  # noqa: E402
                  convolve, diamond, manhattan, tie_pins)

BIN = 5.0
SHIFT_LIMIT = 8.0
FAIL_RADIUS = 5.0
# Each spare is packed within PACK_SPREAD of its cluster's place, which keeps
# it within the compactness limit of the cluster's mean
PACK_SPREAD = 16.0
GATE_MASTER = "sg13g2_slgcp_1"
GATE_REACH = 150.0


def distances(points, place):
    return np.abs(points[:, 0] - place[0]) + np.abs(points[:, 1] - place[1])


def room_map(layout, rows, shape, size=2 * int(PACK_SPREAD // BIN) + 1):
    # Open row length around each bin
    units = layout.units
    room = np.zeros(shape)
    for index, row in enumerate(rows.rows):
        y_bin = min(int((row["y"] / units + 1.89) // BIN), shape[1] - 1)
        step = row["step"] / units
        for first, last in rows.runs(index):
            x = row["x"] / units + np.arange(first, last) * step
            np.add.at(room[:, y_bin], np.minimum((x // BIN).astype(int), shape[0] - 1), step)
    return convolve(room, np.ones((size, size)))


def nearest_sites(layout, rows, width, place):
    units = layout.units
    best = None
    for index, row in enumerate(rows.rows):
        row_y = row["y"] / units + 1.89
        if abs(row_y - place[1]) > PACK_SPREAD:
            continue
        step = row["step"] / units
        sites = round(width / step)
        for first, last in rows.runs(index):
            if last - first < sites:
                continue
            target = round((place[0] - width / 2 - row["x"] / units) / step)
            site = min(max(target, first), last - sites)
            distance = abs(row["x"] / units + site * step + width / 2 - place[0]) + abs(row_y - place[1])
            if best is None or distance < best[0]:
                best = (distance, index, site, sites)
    return best


def pack_cluster(layout, free_rows, open_rows, place):
    # Each spare takes the free sites nearest the cluster's place, or where
    # none lie within PACK_SPREAD, the nearest sites of movable cells, which
    # the legalizer then moves aside
    cells = []
    for kind, master, count in CLUSTER:
        for _ in range(count):
            claimed = claim_sites(layout, free_rows, open_rows, master, place)
            if claimed is None:
                raise PackError(f"no sites for {master} near ({place[0]:.1f}, {place[1]:.1f})")
            claimed["kind"] = kind
            cells.append(claimed)
    return cells


def claim_sites(layout, free_rows, open_rows, master, place):
    # The free sites nearest the place, or where none lie within PACK_SPREAD,
    # the nearest sites of movable cells, which the legalizer then moves aside
    width = layout.sizes[master][0]
    for rows in (free_rows, open_rows):
        best = nearest_sites(layout, rows, width, place)
        if best is not None and best[0] <= PACK_SPREAD:
            break
    else:
        return None
    _distance, index, site, sites = best
    free_rows.free[index][site:site + sites] = False
    open_rows.free[index][site:site + sites] = False
    row = layout.rows[index]
    return {"master": master, "sites": sites, "row": index, "site": site, "x": row["x"] + site * row["step"],
            "y": row["y"], "orient": row["orient"], "moves": rows is open_rows}


def release(free_rows, open_rows, cells):
    for cell in cells:
        span = slice(cell["site"], cell["site"] + cell["sites"])
        open_rows.free[cell["row"]][span] = True
        if not cell["moves"]:
            free_rows.free[cell["row"]][span] = True


def search(layout, free_rows, open_rows, points, reach, need, compact):
    # Greedy cover: each new cluster goes where it reaches most of the bins
    # whose points still lack a cluster, and is kept only if it packs
    # compactly near that place
    shape = (math.ceil(layout.die[2] / BIN), math.ceil(layout.die[3] / BIN))
    allowed = room_map(layout, open_rows, shape) >= 2 * cluster_width(layout)
    kernel = diamond(int(reach // BIN))
    near = diamond(int(FAIL_RADIUS // BIN)).astype(bool)
    bins = np.minimum((points // BIN).astype(int), np.array(shape) - 1)
    count = np.zeros(len(points), dtype=int)
    clusters = []
    score = None
    while (count < need).any():
        if score is None:
            lacking = np.zeros(shape)
            lacking[bins[count < need, 0], bins[count < need, 1]] = 1
            score = convolve(lacking, kernel)
        score[~allowed] = -1
        best = np.unravel_index(np.argmax(score), shape)
        if score[best] <= 0:
            x, y = points[np.argmax(count < need)]
            raise SystemExit(f"spares plan: {(count < need).sum()} points can't get {need} clusters, "
                             f"first at ({x:.1f}, {y:.1f}) um")
        place = ((best[0] + 0.5) * BIN, (best[1] + 0.5) * BIN)
        saved = [[free.copy() for free in rows.free] for rows in (free_rows, open_rows)]
        try:
            cells = pack_cluster(layout, free_rows, open_rows, place)
            centre = cluster_centre(layout, cells)
            spread = max(manhattan(cell_centre(layout, cell), centre) for cell in cells)
            reached = distances(points, centre) <= reach
            gain = len(np.unique(bins[reached & (count < need)], axis=0))
            if spread > compact or manhattan(centre, place) > SHIFT_LIMIT or gain < score[best] / 2:
                raise PackError(f"cluster at {place} spreads {spread:.1f} um")
        except PackError:
            # A place that fails takes its neighbours with it
            free_rows.free, open_rows.free = saved
            radius = near.shape[0] // 2
            low = [max(0, best[axis] - radius) for axis in (0, 1)]
            high = [min(shape[axis], best[axis] + radius + 1) for axis in (0, 1)]
            window = near[low[0] - best[0] + radius:high[0] - best[0] + radius,
                          low[1] - best[1] + radius:high[1] - best[1] + radius]
            allowed[low[0]:high[0], low[1]:high[1]] &= ~window
            continue
        allowed[best] = False
        clusters.append(cells)
        count += reached
        score = None

    # Clusters that every point can do without, those reaching fewest first
    reach_of = [distances(points, cluster_centre(layout, cells)) <= reach for cells in clusters]
    for index in sorted(range(len(clusters)), key=lambda index: reach_of[index].sum()):
        if (count - reach_of[index]).min() >= need:
            count -= reach_of[index]
            release(free_rows, open_rows, clusters[index])
            clusters[index] = None
    return [cells for cells in clusters if cells is not None]


def choose_free_running(layout, flops, points, reach):
    # Fewest flops, one a cluster at most, that reach every core-domain
    # point: greedy cover, then every flop that the others make redundant
    # is dropped
    places = np.array([cell_centre(layout, cell) for cell in flops])
    reaches = np.array([distances(points, place) <= reach for place in places])
    weights = reaches.astype(np.float32)
    covered = np.zeros(len(points), dtype=int)
    chosen = []
    clusters = set()
    while (covered == 0).any():
        gains = weights @ (covered == 0).astype(np.float32)
        gains[[index for index in range(len(flops)) if flops[index]["cluster"] in clusters]] = -1
        best = int(np.argmax(gains))
        if gains[best] <= 0:
            return None, points[covered == 0]
        chosen.append(best)
        clusters.add(flops[best]["cluster"])
        covered += reaches[best]
    for index in sorted(chosen, key=lambda index: reaches[index].sum()):
        if (covered - reaches[index]).min() >= 1:
            covered -= reaches[index]
            chosen.remove(index)
    return [flops[index] for index in chosen], None


def nearest_reset(point, nets, loads, penalty):
    best = None
    for net, (places, trunk) in nets.items():
        if loads[net] >= TIE_FANOUT:
            continue
        distance = float(distances(places, point).min())
        if best is None or distance + penalty * trunk < best[0] + penalty * best[2]:
            best = (distance, net, trunk)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("report")
    parser.add_argument("--lefs", nargs="*")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--margin", type=float, default=5000.0,
                        help="open bins this near a logic cell are covered, for the cells that later stages add")
    parser.add_argument("--core-margin", type=float, default=5000.0,
                        help="open bins this near a core-domain cell are covered by a free-running spare flop")
    parser.add_argument("--slack", type=float, default=1.0)
    parser.add_argument("--compact", type=float, default=19.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--reset-buffer", metavar="MASTER",
                        help="a spare flop with no reset net of its domain with room within reach takes its "
                             "reset from a buffer of this master in its cluster")
    args = parser.parse_args()

    layout = FlowLayout(args.def_file, kit_lefs(args.lefs))
    free_rows = FreeRows(layout, args.halo)
    open_rows = FreeRows(layout, args.halo, movable=True)
    tree = layout.clock_tree()
    domains = layout.domains(tree)
    logic = layout.logic_cells()
    cell_points = np.array([layout.centre(name) for name in logic])
    port_points = np.array(list(layout.ports.values()))
    core_cells = cell_points[[index for index, name in enumerate(logic) if "core" in domains.get(name, ())]]

    # Places to cover
    # Cells that later stages add, and cells that they move, are covered in
    # advance: the search covers every open bin within the margin of a
    # placed cell, from its farthest corner
    shape = (math.ceil(layout.die[2] / BIN), math.ceil(layout.die[3] / BIN))
    open_bins = room_map(layout, open_rows, shape, 1) > 0

    def near(group, margin):
        found = np.zeros(shape)
        bins = np.minimum((group // BIN).astype(int), np.array(shape) - 1)
        found[bins[:, 0], bins[:, 1]] = 1
        return (np.argwhere(open_bins & (convolve(found, diamond(int(margin // BIN))) > 0)) + 0.5) * BIN

    plan_reach = args.reach - BIN - args.slack
    points = np.vstack([near(cell_points, args.margin), port_points])
    core_points = near(core_cells, args.core_margin)

    # Clusters
    # Where no cluster's flop can reach a core-domain bin, one more cluster
    # is placed with its mean, and so both flops, within reach
    found = search(layout, free_rows, open_rows, points, plan_reach, 2, args.compact)
    while True:
        flops = [cell for members in found for cell in members if cell["kind"] == "flop"]
        for cluster, members in enumerate(found):
            for cell in members:
                cell["cluster"] = cluster
        free_running, lacking = choose_free_running(layout, flops, core_points, plan_reach)
        if lacking is None:
            break
        found += search(layout, free_rows, open_rows, lacking, plan_reach - args.compact, 1, args.compact)
    found.sort(key=lambda members: tuple(np.round(cluster_centre(layout, members) / 50.0)))
    cells = []
    for cluster, members in enumerate(found):
        counters = {}
        for cell in members:
            number = counters.get(cell["kind"], 0)
            counters[cell["kind"]] = number + 1
            cell["cluster"] = cluster
            cell["name"] = f"spare_{cluster}_{cell['kind']}{number}"
        cells.extend(members)
    ties = []
    for members in found:
        ties.extend(tie_pins(layout, members))

    # Free-running flops
    free_names = {cell["name"] for cell in free_running}

    # Clock and reset nets
    # A free-running spare flop joins the core clock's port net, so that the
    # tree builder makes it a sink of the core tree. The others join the
    # nearest clock gate's output, leaving out the gates in front of SRAM
    # capture registers, whose loads the read clock plan counts.
    clock_port_net = {domain: next(net for net, pins in layout.nets.items() if ("PIN", port) in pins)
                      for domain, port in PORT_CLOCKS.items()}
    captures = layout.macro_captures()
    gates = {}
    for name, cell in layout.cells.items():
        clock = layout.pin_nets.get((name, "CLK"))
        if cell["master"] != GATE_MASTER or clock not in tree:
            continue
        sinks = layout.gate_sinks(name)
        if sinks and not set(sinks) & captures:
            gates[name] = (tree[clock]["domain"], np.array([layout.centre(sink) for sink in sinks]))
    resets = layout.reset_only_nets()
    reset_points = {domain: {net: (np.array(layout.pin_points(net)), trunk)
                             for net, (owner, trunk) in resets.items() if owner == domain}
                    for domain in PORT_CLOCKS}
    loads = {net: len(layout.loads(net)) for net in resets}
    joins = []

    # Reset buffers
    # Where every reset net of the domain within reach of a spare flop is
    # full, the flop's cluster takes one buffer of the reset tree, fed from
    # the nearest net of the domain with room, and the cluster's flops of
    # that domain share its output.
    buffers = {}

    def buffered_reset(cell, point, domain, reset):
        if reset is None or reset[0] <= plan_reach:
            return reset
        near = {net: places for net, places in reset_points[domain].items()
                if float(distances(places[0], point).min()) <= plan_reach}
        closer = nearest_reset(point, near, loads, RESET_TRUNK_PENALTY)
        if closer is not None:
            return closer
        buffer = buffers.get((cell["cluster"], domain))
        if buffer is not None and loads[buffer["net"]] < TIE_FANOUT:
            return (manhattan(point, buffer["place"]), buffer["net"], False)
        return (plan_reach, None, False)

    def add_buffer(cell, domain):
        members = found[cell["cluster"]]
        centre = cluster_centre(layout, members)
        buffer = claim_sites(layout, free_rows, open_rows, args.reset_buffer, centre)
        if buffer is None:
            raise SystemExit(f"spares plan: no sites for a reset buffer in cluster {cell['cluster']}")
        source = nearest_reset(centre, reset_points[domain], loads, RESET_TRUNK_PENALTY)
        buffer.update({"name": f"reset_buffer_{cell['cluster']}_{domain}",
                       "net": f"reset_spare_{cell['cluster']}_{domain}", "source": source})
        width, height = layout.sizes[args.reset_buffer]
        buffer["place"] = (layout.um(buffer["x"]) + width / 2, layout.um(buffer["y"]) + height / 2)
        loads[source[1]] += 1
        loads[buffer["net"]] = 0
        buffers[(cell["cluster"], domain)] = buffer
        return buffer

    for cell in flops:
        point = cell_centre(layout, cell)
        best = None
        if cell["name"] in free_names:
            options = [("core", (0.0, clock_port_net["core"], "free", PORT_CLOCKS["core"]))]
        else:
            # A gated flop far from a gate's registers would stretch that gate's tree across the
            # core, which costs skew, slew and the gate's enable timing. Only gates within reach are
            # taken, and with none the flop runs free, in the domain whose reset is nearest.
            options = []
            for gate, (domain, places) in gates.items():
                distance = float(distances(places, point).min())
                if distance <= GATE_REACH:
                    options.append((domain, (distance, layout.pin_nets[(gate, "GCLK")], "gated", gate)))
        free = [] if cell["name"] in free_names else \
            [(domain, (0.0, clock_port_net[domain], "free", port)) for domain, port in PORT_CLOCKS.items()]
        for choices in (options, free):
            for domain, clock in choices:
                reset = nearest_reset(point, reset_points[domain], loads, RESET_TRUNK_PENALTY)
                if args.reset_buffer:
                    reset = buffered_reset(cell, point, domain, reset)
                if reset is None:
                    continue
                cost = clock[0] + reset[0] + RESET_TRUNK_PENALTY * reset[2]
                if best is None or cost < best[0]:
                    best = (cost, domain, clock, reset)
            if best is not None:
                break
        if best is None:
            raise SystemExit(f"spares plan: no clock net and reset net with room for {cell['name']}")
        _cost, domain, clock, reset = best
        if reset[1] is None:
            buffer = add_buffer(cell, domain)
            reset = (manhattan(point, buffer["place"]), buffer["net"], False)
        loads[reset[1]] += 1
        cell["domain"] = domain
        joins.append((cell, clock, reset))

    # Plan
    with open(args.plan, "w") as plan:
        plan.write(f"# Spare cells of release 1.6, generated by lp/spares_plan.py from {args.def_file}\n")
        for cell in cells:
            plan.write(f"spare_cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}\n")
        for tie, cell, pin in ties:
            number = int(tie["name"].rsplit("tie", 1)[1])
            plan.write(f"spare_tie {tie['name']} spare_{tie['cluster']}_zero{number} {cell['name']} {pin}\n")
        for buffer in buffers.values():
            plan.write(f"spare_reset_buffer {buffer['name']} {args.reset_buffer} {buffer['x']} {buffer['y']} "
                       f"{buffer['orient']} {{{buffer['source'][1]}}} {buffer['net']}\n")
        for cell, (_distance, net, kind, source), (_reset_distance, reset, _trunk) in joins:
            plan.write(f"spare_join {cell['name']} CLK {{{net}}}\n")
            plan.write(f"spare_join {cell['name']} RESET_B {{{reset}}}\n")
            plan.write(f"spare_clock {cell['name']} {kind} {{{source}}}\n")

    # Report
    centres = np.array([cluster_centre(layout, members) for members in found])
    spread = max(manhattan(cell_centre(layout, cell), centres[cell["cluster"]]) for cell in cells)

    def second(group):
        ranked = np.sort(np.abs(group[:, None, 0] - centres[None, :, 0])
                         + np.abs(group[:, None, 1] - centres[None, :, 1]), axis=1)
        return ranked[:, 1].max()

    free_places = np.array([cell_centre(layout, cell) for cell in free_running])

    def flop_worst(group):
        return (np.abs(group[:, None, 0] - free_places[None, :, 0])
                + np.abs(group[:, None, 1] - free_places[None, :, 1])).min(axis=1).max()

    gated = [join for join in joins if join[1][2] == "gated"]
    moved = sum(1 for cell in cells if cell["moves"])
    trunks = sum(1 for join in joins if join[2][2])
    lines = [
        f"Clusters: {len(found)}, {len(cells)} spare cells, {len(ties)} tied pins",
        f"Logic cells: {len(logic)}, of them core-domain {len(core_cells)}; port pins: {len(port_points)}",
        f"Covered: every port pin, and every open bin of {BIN:.0f} um within {args.margin:.0f} um of a logic cell"
        f" ({len(points) - len(port_points)} bins, {len(core_points)} near a core-domain cell), at {plan_reach:.1f} um"
        f" from its centre, so {plan_reach + BIN:.1f} um from any point of it",
        f"Largest second nearest distance to a cluster's mean: logic cells {second(cell_points):.1f} um, port pins "
        f"{second(port_points):.1f} um, covered bins {second(points[:-len(port_points)]):.1f} um",
        f"Largest distance from a spare to its cluster's mean: {spread:.1f} um",
        f"Spares on free sites: {len(cells) - moved}, on sites of cells that the legalizer moves aside: {moved}",
        f"Spare flops on the core clock's port net: {len(free_running)}; largest distance to one of them from a "
        f"core-domain logic cell {flop_worst(core_cells):.1f} um, from a covered bin {flop_worst(core_points):.1f} um",
        f"Spare flops on a clock port's net because no gate's registers lie within {GATE_REACH:.0f} um: "
        f"{sum(1 for join in joins if join[1][2] == 'free') - len(free_running)}",
        f"Spare flops on a clock gate's output: {len(gated)} on {len({join[1][3] for join in gated})} gates, "
        f"distance to the gate's nearest register median {np.median([join[1][0] for join in gated]):.1f} um, "
        f"largest {max(join[1][0] for join in gated):.1f} um",
        "Spare flops by domain: " + ", ".join(f"{domain} {sum(1 for join in joins if join[0]['domain'] == domain)}"
                                            for domain in ("core", "phy", "apb")),
        f"Spare flops reset from a net that drives only resets: {len(joins) - trunks}, from one that also drives "
        f"reset buffers: {trunks}; reset pin to the net's nearest load median "
        f"{np.median([join[2][0] for join in joins]):.1f} um, largest {max(join[2][0] for join in joins):.1f} um",
    ]
    if args.reset_buffer:
        fed = [buffer["source"][0] for buffer in buffers.values()]
        lines.append(f"Reset buffers ({args.reset_buffer}): {len(buffers)}, for "
                     f"{sum(1 for join in joins if join[2][1] in {buffer['net'] for buffer in buffers.values()})} "
                     f"spare flops, {sum(1 for buffer in buffers.values() if buffer['moves'])} on sites of cells that "
                     f"the legalizer moves aside; input to its net's nearest pin "
                     + (f"median {np.median(fed):.1f} um, largest {max(fed):.1f} um" if fed else "none"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
