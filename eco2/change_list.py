#!/usr/bin/env python3
"""Change list of release 1.5's metal fix, for the mask order."""

import argparse
import csv
import os
import re
import sys

# Masks that a metal-only fix on this base may change
METAL_MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
TIE_NET = re.compile(r"spare_\d+_zero\d+")
SPARE = re.compile(r"spare_\d+_[a-z]+\d+")
# The GDS comparison (eco2/masks.py) gives a row a GDS layer: its mask name,
# or "layer N" for one that has none, its number and the count of merged
# polygons that differ.
MASK_ROW = re.compile(r"(layer \d+|[A-Za-z]\w*)\s+(\d+)\s+(\d+)(\s.*)?")
SCAN_PINS = ("SCD", "SCE")


class Fault(Exception):
    pass


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise Fault(f"{what} {path} cannot be read ({error.strerror})")


def tcl_words(text):
    """The elements of a Tcl list of bare words and braced groups."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise Fault("unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_edits(path):
    """New nets, release 1.4's nets that change, and (instance, pin, old net, new net) of each pin change."""
    text = read_text(path, "edit script")
    values = {}
    for name in ("eco2_new_nets", "eco2_old_nets", "eco2_pin_changes"):
        match = re.search(r"^set %s \{" % name, text, re.MULTILINE)
        if not match:
            raise Fault(f"{path} does not set {name}")
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        try:
            values[name] = tcl_words(text[match.end():end])
        except Fault as fault:
            raise Fault(f"{path}: {name} has {fault}")
    changes = values["eco2_pin_changes"]
    if not changes or len(changes) % 4:
        raise Fault(f"{path}: eco2_pin_changes holds {len(changes)} words, not a multiple of four")
    changes = [tuple(changes[index:index + 4]) for index in range(0, len(changes), 4)]
    return values["eco2_new_nets"], values["eco2_old_nets"], changes


def read_fix_map(path):
    lines = [line for line in read_text(path, "spare choice").splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    needed = {"instance", "master", "spare", "spare_master", "cluster", "x_um", "y_um"}
    if not rows or not needed <= set(rows[0]):
        raise Fault(f"{path} has no rows with the columns {', '.join(sorted(needed))}")
    return rows


def read_masks(path):
    """{mask name: (GDS layer, polygons that differ)} of the GDS comparison."""
    masks = {}
    for line in read_text(path, "mask comparison").splitlines():
        match = MASK_ROW.fullmatch(line.strip())
        if match:
            masks[match.group(1)] = (match.group(2), int(match.group(3)))
    if not masks:
        raise Fault(f"{path} has no row 'MASK LAYER CHANGED' of a GDS layer")
    return masks


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return [("  ".join(str(value).ljust(width) for value, width in zip(row, widths))).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="the fix's edit script (edit.tcl)")
    parser.add_argument("fix_map", help="the spare that takes each fix cell (eco2/fix_map.csv)")
    parser.add_argument("masks", help="the GDS comparison of release 1.5 with release 1.4 (masks.rpt)")
    parser.add_argument("out", help="change list written here, and only if it passes")
    args = parser.parse_args()

    # A failed list is kept beside the place of a good one, never in it.
    failed = args.out + ".failed"
    for path in (args.out, failed):
        if os.path.exists(path):
            os.remove(path)

    try:
        new_nets, old_nets, changes = read_edits(args.edits)
        choice = read_fix_map(args.fix_map)
        masks = read_masks(args.masks)
    except Fault as fault:
        print(f"change list: FAIL, {fault}")
        return 1

    # The spare choice and the edits must name the same spares
    faults = []
    chosen = {row["spare"]: row for row in choice}
    edited = {instance for instance, _, _, _ in changes if SPARE.fullmatch(instance)}
    faults += [f"{spare} is chosen in {args.fix_map} but no pin of it is edited" for spare in sorted(set(chosen) - edited)]
    faults += [f"{spare} is edited but not chosen in {args.fix_map}" for spare in sorted(edited - set(chosen))]
    for instance, pin, old, new in changes:
        if not new:
            faults.append(f"{instance}/{pin} is cut from {old} and joined to no net")
        elif instance in chosen and old and not TIE_NET.fullmatch(old):
            faults.append(f"{instance}/{pin} leaves {old}, which is no tie net")
    frozen = sorted(name for name, (_, count) in masks.items() if count and name not in METAL_MASKS)
    faults += [f"mask {name} changed, which a metal-only fix must keep" for name in frozen]
    changed = [name for name, (_, count) in masks.items() if count]
    if not changed:
        faults.append(f"{args.masks} shows no mask changed")

    # Spares used, by cluster
    spare_rows = sorted(choice, key=lambda row: (int(row["cluster"]), row["spare"]))
    lines = [f"Release 1.5 change list (generated by eco2/change_list.py from {args.edits}, {args.fix_map} "
             f"and {args.masks})", ""]
    lines += [f"Masks changed: {', '.join(changed) or 'none'}",
              f"Masks kept: {', '.join(name for name, (_, count) in masks.items() if not count) or 'none'}",
              f"Spares used: {len(choice)} in {len({row['cluster'] for row in choice})} clusters",
              f"Pins moved: {len(changes)}, nets new: {len(new_nets)}, nets of release 1.4 changed: {len(old_nets)}",
              "", "Masks", ""]
    lines += table(["mask", "gds layer", "polygons changed"], [[name, gds, count] for name, (gds, count) in masks.items()])
    lines += ["", "Spares used (placement origin in um, as the spare map gives it)", ""]
    lines += table(["spare", "master", "cluster", "x_um", "y_um", "fix cell", "fix master"],
                   [[row["spare"], row["spare_master"], row["cluster"], row["x_um"], row["y_um"], row["instance"],
                     row["master"]] for row in spare_rows])

    # Pins moved
    lines += ["", "Pins moved (a pin with no net before is a spare's output)", ""]
    lines += table(["pin", "from net", "to net"], [[f"{instance}/{pin}", old or "-", new]
                                                  for instance, pin, old, new in changes])

    # Nets cut and joined
    cut = {}
    joined = {}
    for instance, pin, old, new in changes:
        if old:
            cut.setdefault(old, []).append(f"{instance}/{pin}")
        joined.setdefault(new, []).append(f"{instance}/{pin}")
    rows = []
    for net in new_nets + old_nets:
        if net in new_nets:
            kind = "new"
        elif TIE_NET.fullmatch(net):
            kind = "tie"
        else:
            kind = "existing"
        rows.append([net, kind, len(cut.get(net, [])), len(joined.get(net, []))])
    unlisted = sorted((set(cut) | set(joined)) - set(new_nets) - set(old_nets))
    faults += [f"net {net} changes but the edit script does not list it" for net in unlisted]
    lines += ["", "Nets cut and joined (every one is routed again whole)", ""]
    lines += table(["net", "kind", "pins cut", "pins joined"], rows)
    for net in new_nets + old_nets:
        if net in cut:
            lines.append(f"  {net} cut: {' '.join(cut[net])}")
        if net in joined:
            lines.append(f"  {net} joined: {' '.join(joined[net])}")

    # Flops that stay outside the scan chains
    moved = {(instance, pin) for instance, pin, _, _ in changes}
    flops = [row for row in spare_rows if "sdf" in row["spare_master"]]
    lines += ["", "Flops outside the scan chains (their scan pins stay tied, so scan coverage drops here)", ""]
    for row in flops:
        tied = [pin for pin in SCAN_PINS if (row["spare"], pin) not in moved]
        lines.append(f"  {row['spare']} ({row['instance']}): {' '.join(tied)} tied low")
        if len(tied) != len(SCAN_PINS):
            faults.append(f"{row['spare']} has a scan pin moved, which the change list does not expect")

    lines += ["", "Faults", ""] + (faults or ["none"])
    verdict = f"change list: FAIL, {len(faults)} faults" if faults else "change list: PASS"
    lines += ["", verdict]
    written = failed if faults else args.out
    with open(written, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"change list: {fault}")
    print(f"{verdict}, {written}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
