#!/usr/bin/env python3
"""Copy of a level's sign-off power data with one fault: a garbled row, a dropped instance, a raised power_mw,
or a workload run 1% longer with the same energy."""

import json
import os
import shutil
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ("garbled", "dropped", "raised", "longer"):
        sys.exit("usage: lp_power_bad_level.py SIGNOFF_LEVEL_DIR garbled|dropped|raised|longer OUT_DIR")
    level, fault, out = sys.argv[1:]
    for folder in ("power", "activity"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)
    shutil.copyfile(os.path.join(level, "activity", "activity.tcl"), os.path.join(out, "activity", "activity.tcl"))

    with open(os.path.join(level, "report.json")) as handle:
        report = json.load(handle)
    if fault == "raised":
        report["figures"]["power_mw"] *= 1.01
    elif fault == "longer":
        report["figures"]["workload_ns"] *= 1.01
        for name in list(report["figures"]):
            if name.endswith("power_mw"):
                report["figures"][name] /= 1.01
    with open(os.path.join(out, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)

    with open(os.path.join(level, "power", "instances.tsv")) as handle:
        lines = handle.readlines()
    if fault == "longer":
        for index in range(1, len(lines)):
            fields = lines[index].rstrip("\n").split("\t")
            lines[index] = "\t".join(fields[:2] + [repr(float(value) / 1.01) for value in fields[2:]]) + "\n"

    # The costliest instance is the one changed, so the fault cannot hide in rounding.
    costliest = max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[5]))
    name = lines[costliest].split("\t")[0]
    if fault == "garbled":
        fields = lines[costliest].rstrip("\n").split("\t")
        fields[3] = "n/a"
        lines[costliest] = "\t".join(fields) + "\n"
    elif fault == "dropped":
        del lines[costliest]
    with open(os.path.join(out, "power", "instances.tsv"), "w") as handle:
        handle.writelines(lines)
    print(f"{fault}: {name} (line {costliest + 1})")


if __name__ == "__main__":
    main()
