"""Endpoint slack and clock arrival of one layout against another, scene by scene

Usage: cost.py [--spare-map CSV] [--fix-endpoint PIN ...] --base LABEL DIR --new LABEL DIR --report FILE SCENE...

Each DIR holds one list a scene (SCENE.txt, as spares/cost.tcl writes it).
"""

import argparse
import csv
import re
import sys

CHECKS = (("setup", ("setup",)), ("hold", ("hold",)), ("clock", ("clock_early", "clock_late")))
ITEM = re.compile(r"(setup|hold|clock_early|clock_late) (\S+) (-?\d+\.\d{6})")
HEADER = re.compile(r"# mode (\S+) corner (\S+) layout (\S+) wires (\S+)")
END = re.compile(r"# end (\d+) items")
FLOP = re.compile(r"spare_\d+_flop\d+")
# Synthesis names a register after its signal with a suffix such as
# $_DFF_P_, which a fix endpoint may leave out.
SUFFIX = re.compile(r"\$[^/]*(?=/[^/]*$)")
PS = 1000


class Unreadable(Exception):
    pass


def read_list(path, scene):
    """{(kind, name): time in fs} and the header fields"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if len(lines) < 2:
        raise Unreadable(f"{path}: too short to be a list")
    header = HEADER.fullmatch(lines[0])
    if not header:
        raise Unreadable(f"{path} line 1: no header: {lines[0]!r}")
    if f"{header.group(1)}_{header.group(2)}" != scene:
        raise Unreadable(f"{path}: written for {header.group(1)}_{header.group(2)}, not {scene}")
    end = END.fullmatch(lines[-1])
    if not end:
        raise Unreadable(f"{path}: last line is not the end count, so the list is cut short")
    items = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = ITEM.fullmatch(line)
        if not match:
            raise Unreadable(f"{path} line {number}: unreadable: {line!r}")
        key = (match.group(1), match.group(2))
        if key in items:
            raise Unreadable(f"{path} line {number}: {key[0]} {key[1]} listed twice")
        items[key] = round(float(match.group(3)) * 1e6)
    if len(items) != int(end.group(1)):
        raise Unreadable(f"{path}: {len(items)} items against {end.group(1)} in the end count")
    if not any(kind == "setup" for kind, _ in items) or not any(kind == "clock_late" for kind, _ in items):
        raise Unreadable(f"{path}: no setup endpoint or no register clock pin")
    return items, header.groups()


def read_spare_flops(path):
    """names of the flops in the spare map"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path}: no comment line first")
    rows = list(csv.DictReader(lines[1:]))
    fields = rows[0].keys() if rows else []
    if "name" not in fields or "kind" not in fields:
        raise Unreadable(f"{path}: no name and kind columns")
    flops = {row["name"] for row in rows if row["kind"] == "flop"}
    if not flops:
        raise Unreadable(f"{path}: no flop listed")
    for name in flops:
        if not FLOP.fullmatch(name):
            raise Unreadable(f"{path}: flop {name} is not named spare_<cluster>_flop<n>")
    return flops


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def ns(fs):
    return f"{fs / 1e6:.4f}"


def fix_items(scene, new, endpoints):
    """{(kind, fix endpoint): item name} of the new layout, and the misses"""
    found = {}
    misses = []
    for endpoint in endpoints:
        for kind in ("setup", "hold"):
            names = [name for each, name in new if each == kind and endpoint in (name, SUFFIX.sub("", name))]
            if len(names) == 1:
                found[(kind, endpoint)] = names[0]
            elif names:
                misses.append(f"MISS {scene}: fix endpoint {endpoint} names {len(names)} {kind} endpoints: {' '.join(sorted(names))}")
            else:
                misses.append(f"MISS {scene}: fix endpoint {endpoint} has no {kind} check in the new layout")
    return found, misses


def compare(scene, base, new, flops, fixed):
    """the scene's largest changes, its new items and its misses"""
    misses = []
    for kind, name in sorted(base.keys() - new.keys()):
        misses.append(f"MISS {scene}: {kind} {name} is in the base layout only")
    added = {}
    unlisted = " and is no flop of the spare map" if flops else ""
    for kind, name in sorted(new.keys() - base.keys()):
        if instance(name) in flops:
            added[(kind, name)] = new[(kind, name)]
        elif (kind, name) not in fixed:
            misses.append(f"MISS {scene}: {kind} {name} is in the new layout only{unlisted}")
    clocked = {instance(name) for kind, name in added if kind == "clock_late"}
    for flop in sorted(flops - clocked):
        misses.append(f"MISS {scene}: spare flop {flop} has no clock arrival in the new layout")

    rows = []
    for check, kinds in CHECKS:
        keys = sorted(key for key in base.keys() & new.keys() if key[0] in kinds)
        largest = None
        over = [0, 0]
        for key in keys:
            change = new[key] - base[key]
            if largest is None or abs(change) > abs(largest[0]):
                largest = (change, key)
            over[0] += abs(change) > 1 * PS
            over[1] += abs(change) > 5 * PS
        rows.append((check, len(keys), largest, over))
    return rows, added, misses


def worst(items, kind):
    values = [(value, name) for (each, name), value in items.items() if each == kind]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs=2, metavar=("LABEL", "DIR"), required=True)
    parser.add_argument("--new", nargs=2, metavar=("LABEL", "DIR"), required=True)
    parser.add_argument("--spare-map")
    parser.add_argument("--fix-endpoint", action="append", default=[], metavar="PIN",
                        help="a pin that the new layout must time for setup and hold in every scene, "
                             "listed by scene and allowed in the new layout alone")
    parser.add_argument("--report", required=True)
    parser.add_argument("scenes", nargs="+")
    args = parser.parse_args()

    try:
        flops = read_spare_flops(args.spare_map) if args.spare_map else set()
        lists = {}
        for scene in args.scenes:
            lists[scene] = [read_list(f"{folder}/{scene}.txt", scene) for _, folder in (args.base, args.new)]
    except Unreadable as error:
        print(f"COST FAIL {error}")
        return 1

    (_, _, base_layout, base_wires), (_, _, new_layout, new_wires) = [header for _, header in lists[args.scenes[0]]]
    if args.spare_map:
        allowed = f"spare flops from {args.spare_map} ({len(flops)})"
    elif args.fix_endpoint:
        allowed = f"no spare map: no new item is allowed but the fix's {len(args.fix_endpoint)} endpoints"
    else:
        allowed = "no spare map: no new item is allowed"
    lines = [f"Endpoint slack and register clock arrival, {args.new[0]} against {args.base[0]}, on sign-off's wires",
             "",
             f"base  {args.base[0]}: {base_layout}, {base_wires.rsplit('/', 1)[0]}",
             f"new   {args.new[0]}: {new_layout}, {new_wires.rsplit('/', 1)[0]}",
             allowed,
             "",
             "Largest change (new minus base) of the items matched by name, and how many moved by more than 1 and 5 ps.",
             "A register clock pin counts twice under clock, for its early and its late arrival.",
             "",
             f"{'scene':<11} {'check':<6} {'matched':>7} {'change_ns':>9} {'base_ns':>8} {'new_ns':>8} {'>1ps':>5} {'>5ps':>5}  at"]
    worst_lines = ["", "Worst slack of each side", "",
                   f"{'scene':<11} {'setup_base':>10} {'setup_new':>10} {'hold_base':>10} {'hold_new':>10}"]
    added_lines = ["", "New items (spare flops), with their own values", "",
                   f"{'scene':<11} {'flops':>5} {'worst_setup':>11} {'worst_hold':>10} {'latest_clk':>10}  worst setup and hold at"]
    fix_lines = ["", "The fix's own endpoints", "",
                 f"{'scene':<11} {'check':<6} {'base_ns':>8} {'new_ns':>8} {'change_ns':>9}  at"]
    listing = []
    misses = []
    for scene in args.scenes:
        (base, _), (new, _) = lists[scene]
        found, fix_misses = fix_items(scene, new, args.fix_endpoint)
        rows, added, scene_misses = compare(scene, base, new, flops, {(kind, name) for (kind, _), name in found.items()})
        misses += scene_misses + fix_misses
        for endpoint in args.fix_endpoint:
            for kind in ("setup", "hold"):
                name = found.get((kind, endpoint))
                if name is None:
                    fix_lines.append(f"{scene:<11} {kind:<6} {'-':>8} {'-':>8} {'-':>9}  {endpoint} (not found)")
                    continue
                before = base.get((kind, name))
                after = new[(kind, name)]
                change = f"{(after - before) / 1e6:+.4f}" if before is not None else "new"
                fix_lines.append(f"{scene:<11} {kind:<6} {ns(before) if before is not None else '-':>8} "
                                 f"{ns(after):>8} {change:>9}  {name}")
        for check, count, largest, over in rows:
            if largest is None:
                lines.append(f"{scene:<11} {check:<6} {0:>7} {'-':>9} {'-':>8} {'-':>8} {'-':>5} {'-':>5}  -")
                continue
            change, key = largest
            if change == 0:
                lines.append(f"{scene:<11} {check:<6} {count:>7} {ns(0):>9} {'-':>8} {'-':>8} {0:>5} {0:>5}  -")
                continue
            at = key[1] + (f" ({key[0][6:]})" if check == "clock" else "")
            lines.append(f"{scene:<11} {check:<6} {count:>7} {change / 1e6:>+9.4f} "
                         f"{ns(base[key]):>8} {ns(new[key]):>8} {over[0]:>5} {over[1]:>5}  {at}")
        row = []
        for kind in ("setup", "hold"):
            for items in (base, new):
                found = worst(items, kind)
                row.append(ns(found[0]) if found else "-")
        worst_lines.append(f"{scene:<11} " + " ".join(f"{value:>10}" for value in row))
        flops_seen = {instance(name) for _, name in added}
        setup, hold = worst(added, "setup"), worst(added, "hold")
        latest = max((value for (kind, _), value in added.items() if kind == "clock_late"), default=None)
        at = ", ".join(found[1] for found in (setup, hold) if found) or "-"
        added_lines.append(f"{scene:<11} {len(flops_seen):>5} {ns(setup[0]) if setup else '-':>11} "
                           f"{ns(hold[0]) if hold else '-':>10} {ns(latest) if latest is not None else '-':>10}  {at}")
        listing += [f"{scene} {kind} {name} {ns(value)}" for (kind, name), value in sorted(added.items())]

    table = lines + worst_lines + (added_lines if args.spare_map else []) + (fix_lines if args.fix_endpoint else [])
    verdict = (f"COST FAIL unmatched items: {len(misses)}" if misses
               else f"COST PASS every item matched in {len(args.scenes)} scenes"
               + (f", and the fix's {len(args.fix_endpoint)} endpoints timed" if args.fix_endpoint else ""))
    report = table + ["", "Misses", ""] + (misses or ["none"]) + ["", "New items", ""] + (listing or ["none"]) + ["", verdict]
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")

    print("\n".join(table))
    if misses:
        print("")
        print("\n".join(misses[:40]))
        if len(misses) > 40:
            print(f"... {len(misses) - 40} more in {args.report}")
    print("")
    print(f"{verdict}, report in {args.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
