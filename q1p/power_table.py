#!/usr/bin/env python3
"""Power of release 1.7 with its workload energy held to release 1.6's run length."""

import argparse
import importlib.util
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("power_table", os.path.join(here, "..", "lp", "power_table.py"))
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)

fail = base.fail
mw = base.mw
table = base.table
change_row = base.change_row

# power_mw is energy over the level's own run, so the two must agree closely
RATE_TOLERANCE = 0.001


def energy_power(level, reference_ns):
    """The run's energy spread over the reference run, in mW (nJ over ns is W)."""
    return 1000.0 * level.figures["workload_energy_nj"] / reference_ns


def check_run(level, reference_ns, limit_mw):
    figures = level.figures
    if figures["workload_ns"] <= 0 or figures["workload_energy_nj"] <= 0:
        fail(f"{level.name}: workload_ns {figures['workload_ns']} and workload_energy_nj "
             f"{figures['workload_energy_nj']} must both be positive")
    rate = 1000.0 * figures["workload_energy_nj"] / figures["workload_ns"]
    if abs(rate - figures["power_mw"]) > RATE_TOLERANCE * figures["power_mw"]:
        fail(f"{level.name}: workload_energy_nj over workload_ns is {rate:.4f} mW, power_mw is "
             f"{figures['power_mw']:.4f} mW")
    spread = energy_power(level, reference_ns)
    if spread > limit_mw:
        fail(f"{level.name}: {figures['workload_energy_nj']:.1f} nJ over {reference_ns:.1f} ns is {spread:.3f} mW, "
             f"above {limit_mw:.1f} mW")
    return spread


def run_table(levels, reference_ns, limit_mw):
    rows = []
    for level in levels:
        figures = level.figures
        rows.append([level.name, mw(figures["power_mw"]), f"{figures['workload_ns']:.1f}",
                     f"{figures['workload_energy_nj']:.1f}", mw(energy_power(level, reference_ns)), f"{limit_mw:.1f}"])
    return table(["level", "power_mw", "workload_ns", "workload_energy_nj", f"energy over {reference_ns:.1f} ns, mW",
                  "limit mW"], rows, "Workload energy")


def breakdown(level, reference_ns, limit_mw):
    check_run(level, reference_ns, limit_mw)
    title = f"Power breakdown of {level.name}"
    parts = [base.generated(level.source).replace("lp/power_table.py", "q1p/power_table.py"),
             title, "-" * len(title), "",
             run_table([level], reference_ns, limit_mw),
             base.class_table(level), base.unit_table(level), base.role_table(level), base.free_flop_table(level),
             base.gate_table(level), base.tree_table(level), base.clock_buffer_table(level)]
    return "\n".join(parts)


def compare(before, after, reference_ns, limit_mw):
    # The runs may differ in length here, since release 1.7 moves prefetches. The reference
    # run must still be the before level's own.
    if abs(before.figures["workload_ns"] - reference_ns) > 0.05:
        fail(f"the workload runs {before.figures['workload_ns']:.1f} ns in {before.name}, "
             f"the reference is {reference_ns:.1f} ns")
    check_run(after, reference_ns, limit_mw)
    title = f"Power of {after.name} against {before.name}"
    parts = [base.generated(f"{before.source} and {after.source}").replace("lp/power_table.py", "q1p/power_table.py"),
             title, "-" * len(title), "", run_table([before, after], reference_ns, limit_mw)]

    rows = [change_row(name, before.figures[name], after.figures[name]) for name in base.CLASS_FIGURES]
    rows += [change_row(name, before.figures[name], after.figures[name], 1) for name in base.RUN_FIGURES]
    rows.append(change_row(f"energy over {reference_ns:.1f} ns", energy_power(before, reference_ns),
                           energy_power(after, reference_ns)))
    parts.append(table(["figure", before.name, after.name, "change", "%"], rows, "By class"))

    for what, grouping, label in (("unit", base.Level.by_unit, None), ("role", base.Level.by_role, base.ROLE_TITLES)):
        old, new = grouping(before), grouping(after)
        for level, groups in ((before, old), (after, new)):
            base.checked_total(level, f"the table by {what}", [sum(entry[1:]) for entry in groups.values()])
        keys = set(old) | set(new)
        if what == "unit":
            order = sorted(key for key in keys if key.startswith("u_"))
            order += [name for _role, name in base.ROLES if name in keys]
        else:
            order = [role for role, _name in base.ROLES if role in keys]
        rows = []
        for key in order:
            rows.append(change_row(label[key] if label else key, sum(old[key][1:]) if key in old else 0.0,
                                   sum(new[key][1:]) if key in new else 0.0))
        rows.append(change_row("total", sum(sum(entry[1:]) for entry in old.values()),
                               sum(sum(entry[1:]) for entry in new.values())))
        parts.append(table([what, f"{before.name} mW", f"{after.name} mW", "change mW", "%"], rows, f"By {what}"))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", help="Liberty for pin directions (default: the kit's typical)")
    parser.add_argument("--reference-ns", type=float, required=True, help="release 1.6's workload_ns")
    parser.add_argument("--limit-mw", type=float, required=True, help="the specification's power limit")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("breakdown", help="tables of one level")
    one.add_argument("level", help="sign-off folder of the level")
    one.add_argument("netlist", help="final netlist of the level")
    two = commands.add_parser("compare", help="before-and-after tables of two levels")
    two.add_argument("before", help="sign-off folder of release 1.6's level")
    two.add_argument("before_netlist")
    two.add_argument("after", help="sign-off folder of release 1.7's level")
    two.add_argument("after_netlist")
    arguments = parser.parse_args()

    try:
        if arguments.command == "breakdown":
            level = base.Level(arguments.level, arguments.netlist, arguments.liberty)
            text = breakdown(level, arguments.reference_ns, arguments.limit_mw)
        else:
            before = base.Level(arguments.before, arguments.before_netlist, arguments.liberty)
            after = base.Level(arguments.after, arguments.after_netlist, arguments.liberty)
            text = compare(before, after, arguments.reference_ns, arguments.limit_mw)
    except base.Failure as error:
        sys.exit(f"power_table: FAIL, {error}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
