#!/usr/bin/env python3
"""Reach from every logic cell of a final DEF to its nearest two spare clusters

Usage: coverage.py FINAL_DEF LIMIT_UM [REPORT]
"""
import os
import re
import sys

import numpy as np

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
SPARE = re.compile(r"spare_(\d+)_\w+$")


def fail(message):
    print(f"coverage: {message}")
    sys.exit(1)


def cell_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
            elif macro and words[:1] == ["SIZE"] and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell sizes in {lef_path}")
    return sizes


def components(def_path):
    """(name, master, x, y, orient) in DEF units, placement None when unplaced"""
    units = None
    count = None
    cells = []
    statement = []
    with open(def_path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if count is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    count = int(words[1])
                continue
            if words == ["END", "COMPONENTS"]:
                break
            statement += words
            if not words or words[-1] != ";":
                continue
            cell = component(statement)
            if cell is None:
                fail(f"{def_path}:{number}: component not parsed: {' '.join(statement)}")
            cells.append(cell)
            statement = []
        else:
            fail(f"{def_path}: no complete COMPONENTS section")
    if units is None:
        fail(f"{def_path}: no UNITS line")
    if statement or len(cells) != count:
        fail(f"{def_path}: {len(cells)} components read, {count} declared")
    return units, cells


def component(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                return None
            try:
                return name, master, int(place[1]), int(place[2]), place[4]
            except ValueError:
                return None
    return name, master, None, None, None


def centre(cell, units, sizes):
    name, master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: coverage.py FINAL_DEF LIMIT_UM [REPORT]")
    def_path, limit = sys.argv[1], float(sys.argv[2])
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    try:
        sizes = cell_sizes(f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
        units, cells = components(def_path)
    except (OSError, ValueError, IndexError) as error:
        fail(f"can't read the LEF or the DEF: {error}")

    # Spares by cluster, logic cells
    members = {}
    logic_names = []
    logic_centres = []
    macros = 0
    for cell in cells:
        name, master, x = cell[:3]
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if match is None:
                fail(f"spare {name} is not named spare_<cluster>_<kind><n>")
            if master not in sizes or x is None:
                fail(f"spare {name} ({master}) is not a placed standard cell")
            members.setdefault(int(match.group(1)), []).append(centre(cell, units, sizes))
        elif x is None or master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        elif master not in sizes:
            macros += 1
        else:
            logic_names.append(name)
            logic_centres.append(centre(cell, units, sizes))
    if not members:
        fail(f"no spare cells in {def_path}")
    if len(members) < 2:
        fail(f"spares in {len(members)} cluster, at least 2 needed")
    if not logic_names:
        fail(f"no logic cells in {def_path}")

    # Distances, cell centre to cluster mean
    clusters = sorted(members)
    places = np.array([np.mean(members[cluster], axis=0) for cluster in clusters])
    logic = np.array(logic_centres)
    distance = (np.abs(logic[:, 0, None] - places[None, :, 0])
                + np.abs(logic[:, 1, None] - places[None, :, 1]))
    order = np.argsort(distance, axis=1, kind="stable")[:, :3]
    ranked = np.take_along_axis(distance, order, axis=1)
    if ranked.shape[1] < 3:
        ranked = np.hstack([ranked, np.full((len(logic), 1), np.inf)])
        order = np.hstack([order, np.full((len(logic), 1), -1)])

    def worst(values, column):
        index = int(np.argmax(values))
        x, y = logic[index]
        return (f"{values[index]:.1f} um, {logic_names[index]} at ({x:.2f}, {y:.2f}),"
                f" cluster {clusters[order[index, column]]}")

    # Costliest cluster, whose loss leaves the largest second nearest distance
    loss = []
    for column in range(len(clusters)):
        hit = (order[:, 0] == column) | (order[:, 1] == column)
        loss.append(np.where(hit, ranked[:, 2], ranked[:, 1]).max())
    costliest = int(np.argmax(loss))

    # Report
    cells_each = {}
    for cluster in clusters:
        cells_each[len(members[cluster])] = cells_each.get(len(members[cluster]), 0) + 1
    in_reach = np.minimum((distance <= limit).sum(axis=1), 4)
    reach_counts = np.bincount(in_reach, minlength=5)
    nearest_counts = np.bincount(order[:, 0], minlength=len(clusters))
    summary = [
        f"coverage of {def_path}, limit {limit:.1f} um, Manhattan from cell centre to cluster mean",
        f"spares: {sum(len(centres) for centres in members.values())} cells in {len(clusters)} clusters"
        f" (cells a cluster: {', '.join(f'{size} in {number}' for size, number in sorted(cells_each.items()))})",
        f"logic cells: {len(logic_names)}, with {macros} macros, the fill and the spares left out",
        f"largest nearest distance: {worst(ranked[:, 0], 0)}",
        f"largest second nearest distance: {worst(ranked[:, 1], 1)}",
        "logic cells by clusters within the limit: "
        + ", ".join(f"{label}: {reach_counts[index]}" for index, label in enumerate(["0", "1", "2", "3", "4 or more"])),
        f"costliest cluster: {clusters[costliest]}, largest second nearest distance without it {loss[costliest]:.1f} um",
    ]
    misses = []
    if ranked[:, 0].max() > limit:
        misses.append(f"largest nearest distance {ranked[:, 0].max():.1f} um over {limit:.1f} um")
    if ranked[:, 1].max() > limit:
        misses.append(f"largest second nearest distance {ranked[:, 1].max():.1f} um over {limit:.1f} um")
    verdict = [f"coverage: FAIL, {miss}" for miss in misses] or ["coverage: passed"]
    table = ["", "cluster  x_um      y_um     cells  nearest_to"]
    for column, cluster in enumerate(clusters):
        x, y = places[column]
        table.append(f"{cluster:<8} {x:<9.2f} {y:<8.2f} {len(members[cluster]):<6} {nearest_counts[column]}")

    print("\n".join(summary + verdict))
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as report:
            report.write("\n".join(summary + table + [""] + verdict) + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
