"""deliberate test bug: inputs of release 1.5's change list, each with one fault

Usage: eco2_change_list_bad.py EDITS FIX_MAP MASKS OUT_DIR

Writes OUT_DIR/CASE/ for three cases, each with expected.txt, the line that
the change list must print: no_masks (no mask comparison), kept_mask (the
comparison with a mask above Metal4 changed) and unused_spare (a spare
chosen in the spare choice whose pins the edits leave alone).
"""

import os
import re
import sys

edits, fix_map, masks, out = sys.argv[1:5]
edited = set(re.findall(r"\{(spare_\d+_[a-z]+\d+)\}", open(edits).read()))


def case(name, expected, files=None):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for file_name, text in (files or {}).items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write(expected + "\n")
    print(f"eco2_change_list_bad: {name}: {expected}")


case("no_masks", f"mask comparison {os.path.join(out, 'no_masks', 'masks.rpt')} cannot be read")

lines = open(masks).read().splitlines()
row = next((index for index, line in enumerate(lines)
            if re.match(r"(Via4|Metal5|TopVia1|TopMetal1)\s+\d+\s+0\b", line.strip())), None)
if row is None:
    sys.exit(f"eco2_change_list_bad: {masks} has no unchanged row of Via4, Metal5, TopVia1 or TopMetal1")
layer, number = lines[row].split()[:2]
lines[row] = f"{layer:<12} {number:>5} {1:>8}  top-level shapes"
case("kept_mask", f"mask {layer} changed, which a metal-only fix must keep", {"masks.rpt": "\n".join(lines) + "\n"})

text = open(fix_map).read()
rows = text.splitlines()
header = next(index for index, line in enumerate(rows) if not line.startswith("#"))
columns = rows[header].split(",")
first = dict(zip(columns, rows[header + 1].split(",")))
unused = next(f"spare_{cluster}_nand0" for cluster in range(200) if f"spare_{cluster}_nand0" not in edited)
first.update(instance="unused_gate", spare=unused, cluster=unused.split("_")[1])
rows.append(",".join(first[column] for column in columns))
case("unused_spare", f"{unused} is chosen in {os.path.join(out, 'unused_spare', 'fix_map.csv')} but no pin of it is edited",
     {"fix_map.csv": "\n".join(rows) + "\n"})
