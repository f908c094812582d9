#!/usr/bin/env python3
# Spare cluster plan for release 1.1's routed layout: places by a coverage
# search over the free rows, cells packed into free sites, ties, clock and
# reset nets

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout  # noqa: E402

CLUSTER = [
    ("flop", "sg13g2_sdfrbpq_1", 2),
    ("tie", "sg13g2_tielo", 4),
    ("mux", "sg13g2_mux2_1", 1),
    ("delay", "sg13g2_dlygate4sd3_1", 2),
    ("xor", "sg13g2_xor2_1", 1),
    ("buf", "sg13g2_buf_2", 2),
    ("buf", "sg13g2_buf_4", 1),
    ("aoi", "sg13g2_a21oi_1", 1),
    ("oai", "sg13g2_o21ai_1", 1),
    ("nand", "sg13g2_nand2_1", 2),
    ("nor", "sg13g2_nor2_1", 2),
    ("inv", "sg13g2_inv_1", 2),
    ("diode", "sg13g2_antennanp", 1),
]
TIE_FANOUT = 8
UNTIED_PINS = {"CLK", "RESET_B"}
BIN = 10.0
GATED_PENALTY = 20.0
LEVEL_PENALTY = 150.0
RESET_TRUNK_PENALTY = 150.0
HOLD_FLOOR = 0.12
SHIFT_LIMIT = 25.0
PACK_ROWS = float(os.environ.get("PACK_ROWS", 12.0))
PACK_REACH = float(os.environ.get("PACK_REACH", 30.0))
DOMAIN_PENALTY = 40.0


def lefs():
    ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(ref, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
            os.path.join(ref, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")]


class Rows:
    def __init__(self, layout, halo):
        self.layout = layout
        self.rows = layout.rows
        self.free = [np.zeros(row["count"], dtype=bool) for row in self.rows]
        self.index = {}
        by_y = {}
        for index, row in enumerate(self.rows):
            by_y.setdefault(row["y"], []).append(index)
        height = round(layout.sizes["sg13g2_inv_1"][1] * layout.units)
        # Sites under fill are free, and nothing else: macros and their halos
        # are taken out last
        for name, cell in sorted(layout.cells.items(), key=lambda item: (not layout.is_fill(item[0]),
                                                                       layout.is_macro(item[0]))):
            master = cell["master"]
            width, cell_height = layout.sizes[master]
            if layout.is_fill(name):
                for index in by_y.get(cell["y"], []):
                    self.block(index, cell["x"], cell["x"] + round(width * layout.units), True)
                continue
            low_x = cell["x"]
            high_x = cell["x"] + round(width * layout.units)
            low_y = cell["y"]
            high_y = cell["y"] + round(cell_height * layout.units)
            if not layout.is_macro(name):
                for index in by_y.get(cell["y"], []):
                    self.block(index, low_x, high_x)
                continue
            margin = round(halo * layout.units)
            low_x, high_x, low_y, high_y = low_x - margin, high_x + margin, low_y - margin, high_y + margin
            for y, indices in by_y.items():
                if y >= high_y or y + height <= low_y:
                    continue
                for index in indices:
                    self.block(index, low_x, high_x)

    def block(self, index, low_x, high_x, free=False):
        row = self.rows[index]
        first = max(0, (low_x - row["x"]) // row["step"])
        last = min(row["count"], -(-(high_x - row["x"]) // row["step"]))
        if first < last:
            self.free[index][first:last] = free

    def runs(self, index):
        free = self.free[index]
        edges = np.flatnonzero(np.diff(np.concatenate(([0], free.astype(np.int8), [0]))))
        return list(zip(edges[0::2], edges[1::2]))


def free_map(rows, shape, flop_width):
    # Free row length in each bin, in um, and the flops that would fit
    grid = np.zeros(shape)
    flops = np.zeros(shape)
    for index, row in enumerate(rows.rows):
        y_bin = int((row["y"] / rows.layout.units + 1.89) // BIN)
        if y_bin >= shape[1]:
            continue
        step = row["step"] / rows.layout.units
        for first, last in rows.runs(index):
            long_run = (last - first) * step >= flop_width
            for site in range(first, last):
                x_bin = int((row["x"] / rows.layout.units + site * step) // BIN)
                if x_bin < shape[0]:
                    grid[x_bin, y_bin] += step
                    if long_run:
                        flops[x_bin, y_bin] += step / flop_width
    return grid, flops


def diamond(radius):
    size = 2 * radius + 1
    offsets = np.abs(np.arange(size) - radius)
    return (offsets[:, None] + offsets[None, :] <= radius).astype(float)


def convolve(field, kernel):
    radius = kernel.shape[0] // 2
    shape = (field.shape[0] + 2 * radius, field.shape[1] + 2 * radius)
    padded = np.zeros(shape)
    padded[radius:radius + field.shape[0], radius:radius + field.shape[1]] = field
    product = np.fft.irfft2(np.fft.rfft2(padded) * np.fft.rfft2(kernel, shape), shape)
    full = np.roll(np.roll(product, -radius, 0), -radius, 1)
    return np.rint(full[radius:radius + field.shape[0], radius:radius + field.shape[1]] * 1e6) / 1e6


def choose_places(layout, rows, reach, need):
    nx = math.ceil(layout.die[2] / BIN)
    ny = math.ceil(layout.die[3] / BIN)
    demand = np.zeros((nx, ny))
    for name in layout.cells:
        if layout.is_fill(name) or layout.is_macro(name):
            continue
        x, y = layout.centre(name)
        demand[int(x // BIN), int(y // BIN)] = need
    free, flops = free_map(rows, (nx, ny), layout.sizes["sg13g2_sdfrbpq_1"][0])
    room = convolve(free, np.ones((5, 5)))
    allowed = (room >= 2 * cluster_width(layout)) & (convolve(flops, np.ones((5, 5))) >= 2)
    kernel = diamond(int(reach // BIN))
    demand_mask = demand > 0
    coverage = np.zeros(demand.shape, dtype=int)
    clusters = []
    while demand.max() > 0:
        score = convolve(np.minimum(demand, 1), kernel)
        score[~allowed] = -1
        best = np.unravel_index(np.argmax(score), score.shape)
        if score[best] <= 0:
            left = [(int(x * BIN), int(y * BIN)) for x, y in np.argwhere(demand > 0)[:5]]
            raise SystemExit(f"plan: {int((demand > 0).sum())} bins can't be covered, first at {left} um")
        allowed[best] = False
        saved = [free.copy() for free in rows.free]
        # A cluster that packs far from its place, or covers much less than
        # the place promised, is taken back
        place = ((best[0] + 0.5) * BIN, (best[1] + 0.5) * BIN)
        try:
            cells = pack(layout, rows, place)
        except PackError:
            rows.free = saved
            continue
        gain = (np.minimum(demand, 1) * covered(demand.shape, cluster_centre(layout, cells), reach)).sum()
        if manhattan(cluster_centre(layout, cells), place) > SHIFT_LIMIT or gain < score[best] / 2:
            rows.free = saved
            continue
        clusters.append(cells)
        coverage += covered(demand.shape, cluster_centre(layout, cells), reach)
        demand = np.maximum(need - coverage, 0) * (demand_mask)

    # Clusters that every bin can do without, fewest covered bins first
    for cells in sorted(clusters, key=lambda members: covered(demand.shape, cluster_centre(layout, members),
                                                               reach)[demand_mask].sum()):
        mask = covered(demand.shape, cluster_centre(layout, cells), reach)
        if (coverage - mask)[demand_mask].min() >= need:
            coverage -= mask
            clusters.remove(cells)
            for cell in cells:
                row = rows.index[(cell["x"], cell["y"])]
                first = (cell["x"] - rows.rows[row]["x"]) // rows.rows[row]["step"]
                rows.free[row][first:first + cell["sites"]] = True
    return clusters


def cluster_centre(layout, cells):
    return np.mean([cell_centre(layout, cell) for cell in cells], axis=0)


def covered(shape, centre, reach):
    # Bins whose centres lie within reach of a point
    x = (np.arange(shape[0]) + 0.5) * BIN
    y = (np.arange(shape[1]) + 0.5) * BIN
    return (np.abs(x[:, None] - centre[0]) + np.abs(y[None, :] - centre[1]) <= reach).astype(int)


class PackError(Exception):
    pass


def cluster_width(layout):
    return sum(layout.sizes[master][0] * count for _kind, master, count in CLUSTER)


def pack(layout, rows, centre):
    units = layout.units
    cx, cy = centre
    placed = []
    for kind, master, count in CLUSTER:
        width = layout.sizes[master][0]
        for _ in range(count):
            best = None
            for index, row in enumerate(rows.rows):
                row_y = row["y"] / units + 1.89
                if abs(row_y - cy) > PACK_ROWS:
                    continue
                step = row["step"] / units
                sites = round(width / step)
                for first, last in rows.runs(index):
                    if last - first < sites:
                        continue
                    target = round((cx - width / 2 - row["x"] / units) / step)
                    site = min(max(target, first), last - sites)
                    x = row["x"] / units + site * step
                    distance = abs(x + width / 2 - cx) + abs(row_y - cy)
                    if best is None or distance < best[0]:
                        best = (distance, index, site, sites)
            if best is None or best[0] > PACK_REACH:
                raise PackError(f"no free sites for {master} near ({cx:.1f}, {cy:.1f})")
            _distance, index, site, sites = best
            rows.free[index][site:site + sites] = False
            row = rows.rows[index]
            rows.index[(row["x"] + site * row["step"], row["y"])] = index
            placed.append({"kind": kind, "master": master, "sites": sites,
                           "x": row["x"] + site * row["step"], "y": row["y"], "orient": row["orient"]})
    return placed


def cell_centre(layout, cell):
    width, height = layout.sizes[cell["master"]]
    return cell["x"] / layout.units + width / 2, cell["y"] / layout.units + height / 2


def tie_pins(layout, cells):
    pins = []
    for cell in cells:
        if cell["kind"] in ("tie", "diode"):
            continue
        for pin, direction in sorted(layout.pin_directions[cell["master"]].items()):
            if direction == "INPUT" and pin not in UNTIED_PINS:
                pins.append((cell, pin))
    ties = [cell for cell in cells if cell["kind"] == "tie"]
    if len(pins) > TIE_FANOUT * len(ties):
        raise SystemExit(f"plan: {len(pins)} tied pins for {len(ties)} tie cells")
    pairs = sorted(((manhattan(cell_centre(layout, cell), cell_centre(layout, tie)), number, index)
                    for number, (cell, _pin) in enumerate(pins) for index, tie in enumerate(ties)))
    load = [0] * len(ties)
    chosen = {}
    for _distance, number, index in pairs:
        if number in chosen or load[index] == TIE_FANOUT:
            continue
        chosen[number] = index
        load[index] += 1
    return [(ties[chosen[number]], cell, pin) for number, (cell, pin) in enumerate(pins)]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_points(layout, net):
    return np.array(layout.pin_points(net))


def domains_near(layout, centre, flops, reach):
    # Domains by the number of their registers within reach, most first
    counts = {"core": 0, "phy": 0, "apb": 0}
    for name, domain in flops.items():
        if manhattan(layout.centre(name), centre) <= reach:
            counts[domain] += 1
    return sorted(counts, key=lambda domain: (-counts[domain], domain))


def nearest_with_room(layout, point, nets, loads, penalty=None):
    best = None
    for net, points in nets.items():
        if loads[net] >= TIE_FANOUT:
            continue
        distance = float(np.min(np.abs(points[:, 0] - point[0]) + np.abs(points[:, 1] - point[1])))
        cost = distance + (penalty(net) if penalty else 0.0)
        if best is None or cost < best[0]:
            best = (cost, distance, net)
    return best


def strong_driver(layout, net):
    source = layout.driver(net)
    return source is not None and layout.cells[source[0]]["master"].rsplit("_", 1)[-1] in ("4", "8", "16")


def depth_ok(layout, net):
    # Not the port's net or the net behind the port buffer
    source = layout.driver(net)
    if source is None:
        return False
    feed = layout.pin_nets.get((source[0], "A"))
    return feed in layout.nets and layout.driver(feed) is not None


def hold_margins(layout, tree, path):
    # The least hold slack of the registers and macros below each clock net
    slacks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            name, slack = line.split()
            slacks[name] = float(slack)
    if len(slacks) < 1000:
        raise SystemExit(f"plan: {path} holds only {len(slacks)} registers")
    margins = {}

    def margin(net):
        if net in margins:
            return margins[net]
        margins[net] = math.inf
        least = math.inf
        for inst, pin in layout.loads(net):
            master = layout.cells[inst]["master"]
            following = [layout.pin_nets.get((inst, out)) for out in ("X", "Y", "GCLK")]
            following = [name for name in following if name in tree]
            if following and master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_slgcp", "sg13g2_lgcp")):
                least = min([least] + [margin(name) for name in following])
            else:
                least = min(least, slacks.get(inst.replace("\\", ""), math.inf))
        margins[net] = least
        return least

    for net in tree:
        margin(net)
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("report")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--plan-reach", type=float, default=145.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--hold", required=True, help="hold slack of release 1.1's registers")
    args = parser.parse_args()

    layout = Layout(args.def_file, lefs())
    rows = Rows(layout, args.halo)
    found = choose_places(layout, rows, args.plan_reach, 2)
    found.sort(key=lambda members: (round(min(c["x"] for c in members) / layout.units / 50), members[0]["y"]))
    cells = []
    places = []
    for cluster, members in enumerate(found):
        counters = {}
        for cell in members:
            number = counters.get(cell["kind"], 0)
            counters[cell["kind"]] = number + 1
            cell["cluster"] = cluster
            cell["name"] = f"spare_{cluster}_{cell['kind']}{number}"
        cells.extend(members)
        places.append(cluster)

    # Ties
    ties = []
    for cluster in range(len(places)):
        members = [cell for cell in cells if cell["cluster"] == cluster]
        ties.extend(tie_pins(layout, members))

    # Clock and reset nets with room for a load
    tree = layout.clock_tree()
    domains = ("core", "phy", "apb")
    resets = layout.reset_nets()
    loads = {net: len(layout.loads(net)) for net in list(tree) + list(resets)}
    flops = layout.flop_domains(tree)
    # A spare flop joins the nearest leaf net of its domain with room,
    # free-running or behind a clock gate, that clocks no macro, so that it is
    # clocked with the registers around it and no macro's clock slows. Where
    # no leaf has room nearby, as on the PHY side, it joins a free-running net
    # one or two buffers above the leaves, whose driver is strong enough for
    # the stub, and is clocked early by those buffers. Such a net takes one
    # spare at most, since its load delays every register below it.
    # A load on a clock net clocks every register below it later, and takes
    # that much from the hold of the paths that those registers capture, so
    # a net is taken only where every register below it has HOLD_FLOOR of
    # hold in release 1.1.
    margins = hold_margins(layout, tree, args.hold)
    clock_points = {domain: {net: net_points(layout, net) for net in tree
                             if tree[net]["domain"] == domain and tree[net]["height"] <= 2
                             and not tree[net]["macro"] and depth_ok(layout, net)
                             and (tree[net]["leaf"] or strong_driver(layout, net))
                             and margins[net] >= HOLD_FLOOR}
                    for domain in domains}
    # A spare flop's reset joins a net that drives flops' resets, and one that
    # drives further reset buffers only where that is much nearer, since every
    # register behind those buffers would see the reset later
    reset_points = {domain: {net: net_points(layout, net) for net in resets if resets[net] == domain
                             and any(pin == "RESET_B" for _inst, pin in layout.loads(net))}
                    for domain in domains}
    reset_trunks = {net for net in resets if any(pin != "RESET_B" for _inst, pin in layout.loads(net))}
    connections = []
    trunks_used = set()
    for cluster in places:
        members = [cell for cell in cells if cell["cluster"] == cluster]
        middle = cluster_centre(layout, members)
        order = domains_near(layout, middle, flops, args.reach)
        for cell in members:
            if cell["kind"] != "flop":
                continue
            point = cell_centre(layout, cell)
            best = None
            for rank, domain in enumerate(order):
                clock = nearest_with_room(layout, point, clock_points[domain], loads,
                                          lambda net: GATED_PENALTY * tree[net]["gated"]
                                          + LEVEL_PENALTY * tree[net]["height"]
                                          + (math.inf if tree[net]["height"] and net in trunks_used else 0.0))
                reset = nearest_with_room(layout, point, reset_points[domain], loads,
                                          lambda net: RESET_TRUNK_PENALTY * (net in reset_trunks))
                if clock is None or reset is None:
                    continue
                cost = clock[0] + reset[0] + DOMAIN_PENALTY * rank
                if best is None or cost < best[0]:
                    best = (cost, domain, clock, reset)
            if best is None:
                raise SystemExit(f"plan: no clock or reset net with room for {cell['name']}")
            _cost, domain, clock, reset = best
            loads[clock[2]] += 1
            loads[reset[2]] += 1
            trunks_used.add(clock[2])
            cell["domain"] = domain
            connections.append((cell, "CLK", clock[2], clock[1], tree[clock[2]]["leaf"]))
            connections.append((cell, "RESET_B", reset[2], reset[1], None))

    # Plan
    with open(args.plan, "w") as plan:
        plan.write("# Spare cells, generated by spares/plan.py from release 1.1's final DEF\n")
        for cell in cells:
            plan.write(f"spare_cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}\n")
        for tie, cell, pin in ties:
            number = int(tie["name"].rsplit("tie", 1)[1])
            plan.write(f"spare_tie {tie['name']} spare_{tie['cluster']}_zero{number} {cell['name']} {pin}\n")
        for cell, pin, net, _distance, _leaf in connections:
            plan.write(f"spare_join {cell['name']} {pin} {{{net}}}\n")

    # Report
    centres = []
    for cluster in range(len(places)):
        members = [cell for cell in cells if cell["cluster"] == cluster]
        centres.append(cluster_centre(layout, members))
    centres = np.array(centres)
    logic = np.array([layout.centre(name) for name in layout.cells
                      if not layout.is_fill(name) and not layout.is_macro(name)])
    distances = np.abs(logic[:, None, 0] - centres[None, :, 0]) + np.abs(logic[:, None, 1] - centres[None, :, 1])
    distances.sort(axis=1)
    area = sum(layout.sizes[cell["master"]][0] * layout.sizes[cell["master"]][1] for cell in cells)
    clock_distances = [c[3] for c in connections if c[1] == "CLK"]
    reset_distances = [c[3] for c in connections if c[1] == "RESET_B"]
    with open(args.report, "w") as report:
        report.write(f"Clusters: {len(places)}\n")
        report.write(f"Spare cells: {len(cells)} ({len(cells) // max(1, len(places))} a cluster), {area:.1f} um2\n")
        report.write(f"Tied pins: {len(ties)}, at most {TIE_FANOUT} a tie net\n")
        report.write(f"Planned reach: {args.plan_reach:.0f} um; cluster positions are their cells' mean\n")
        spread = max(manhattan(cell_centre(layout, cell), centres[cell["cluster"]]) for cell in cells)
        report.write(f"Largest distance from a spare to its cluster's mean: {spread:.1f} um\n")
        report.write(f"Largest distance to the nearest cluster: {distances[:, 0].max():.1f} um\n")
        report.write(f"Largest distance to the second-nearest cluster: {distances[:, 1].max():.1f} um\n")
        clocks = [c[2] for c in connections if c[1] == "CLK"]
        free_leaves = sum(1 for net in clocks if not tree[net]["gated"] and tree[net]["leaf"])
        gated = sum(1 for net in clocks if tree[net]["gated"])
        report.write(f"Spare flops clocked from a free-running leaf net: {free_leaves}, a free-running net above "
                     f"the leaves: {len(clocks) - free_leaves - gated}, a leaf net behind a clock gate: {gated}\n")
        trunk_resets = sum(1 for c in connections if c[1] == "RESET_B" and c[2] in reset_trunks)
        report.write(f"Spare flops reset from a net that drives only resets: {len(clocks) - trunk_resets}, "
                     f"from one that also drives reset buffers: {trunk_resets}\n")
        for label, values in (("Clock", clock_distances), ("Reset", reset_distances)):
            report.write(f"{label} pin to the net's nearest pin: median {np.median(values):.1f} um, "
                         f"90th percentile {np.percentile(values, 90):.1f} um, largest {max(values):.1f} um\n")
        domains = {}
        for cell in cells:
            if cell["kind"] == "flop":
                domains[cell["domain"]] = domains.get(cell["domain"], 0) + 1
        report.write("Spare flops by domain: " + ", ".join(f"{d} {n}" for d, n in sorted(domains.items())) + "\n")
    with open(args.report) as report:
        print(report.read(), end="")
    if distances[:, 1].max() > args.reach:
        raise SystemExit(f"plan: a logic cell lies {distances[:, 1].max():.1f} um from its second-nearest "
                         f"cluster, over {args.reach:.0f} um")


if __name__ == "__main__":
    main()
