#!/usr/bin/env python3
"""Copy of a level's sign-off power data with a longer, costlier workload run, or with its energy alone raised."""

import json
import os
import shutil
import sys


def main():
    if len(sys.argv) != 6 or sys.argv[2] not in ("longer", "energy"):
        sys.exit("usage: q1p_power_longer.py SIGNOFF_LEVEL_DIR longer|energy REFERENCE_NS LIMIT_MW OUT_DIR")
    level, fault, reference_ns, limit_mw, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    for folder in ("power", "activity"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)
    shutil.copyfile(os.path.join(level, "activity", "activity.tcl"), os.path.join(out, "activity", "activity.tcl"))

    with open(os.path.join(level, "report.json")) as handle:
        report = json.load(handle)
    figures = report["figures"]

    # The longer run spends 1% more energy than the limit allows over the reference run, and
    # runs 10% longer still, so that power_mw reads lower than the original's.
    scale = 1.0
    if fault == "longer":
        energy = 1.01 * limit_mw * reference_ns / 1000.0
        energy_factor = energy / figures["workload_energy_nj"]
        time_factor = 1.1 * energy_factor
        scale = energy_factor / time_factor
        figures["workload_energy_nj"] = energy
        figures["workload_ns"] *= time_factor
        for name in list(figures):
            if name.endswith("power_mw"):
                figures[name] *= scale
    else:
        figures["workload_energy_nj"] *= 1.01
    with open(os.path.join(out, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)

    with open(os.path.join(level, "power", "instances.tsv")) as handle:
        lines = handle.readlines()
    for index in range(1, len(lines)):
        fields = lines[index].rstrip("\n").split("\t")
        lines[index] = "\t".join(fields[:2] + [repr(float(value) * scale) for value in fields[2:]]) + "\n"
    with open(os.path.join(out, "power", "instances.tsv"), "w") as handle:
        handle.writelines(lines)
    print(f"{fault}: {figures['workload_energy_nj']:.1f} nJ in {figures['workload_ns']:.1f} ns, "
          f"power_mw {figures['power_mw']:.3f}")


if __name__ == "__main__":
    main()
