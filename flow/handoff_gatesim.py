"""Bench result on the sky130 reference's netlist, from the sign-off report."""

import json
import sys


def main(report_path, command, out_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_gatesim.py: cannot read {report_path}: {error}")

    faults = []
    verdict = report.get("verdict")
    check = report.get("checks", {}).get("gatesim")
    if verdict is None or check is None or "items" not in check:
        sys.exit(f"handoff_gatesim.py: {report_path} has no verdict or no gatesim check")

    # The synthesized netlist's runs must all pass. The final netlist's part
    # cannot run, because the reference is never laid out.
    synth_runs = [item for item in check["items"] if item["name"].startswith("synth/")]
    final_runs = [item for item in check["items"] if item["name"].startswith("final/")]
    others = [item for item in check["items"] if item not in synth_runs and item not in final_runs]
    if not synth_runs:
        faults.append("no run on the synthesized netlist")
    faults += [f"{item['name']} is {item['status']}" for item in synth_runs if item["status"] != "pass"]
    faults += [f"{item['name']} is not a run of either netlist" for item in others]
    if verdict in ("FAIL", "ERROR"):
        faults.append(f"the verdict is {verdict}")

    passed = sum(item["status"] == "pass" for item in synth_runs)
    lines = [
        "sky130 reference: the bench on the synthesized netlist",
        "",
        f"Command: {command}",
        f"Report: {report_path}",
        "",
        "Verdict",
        "",
        f"Sign-off verdict: {verdict} (gatesim alone was run)",
        f"gatesim: {check.get('status')}, {check.get('seconds')} s",
        f"Synthesized netlist: {passed} of {len(synth_runs)} runs pass",
        "",
        "Runs",
        "",
    ]
    lines += [f"{item['name']:<34} {item['status']:<6} {item['text']}" for item in synth_runs]
    if final_runs:
        lines += ["", "Not run, because the reference has no layout (an open item of the sign-off)", ""]
        lines += [f"{item['name']:<34} {item['status']:<6} {item['text']}" for item in final_runs]
    for note in check.get("notes", []):
        lines.append(f"Note: {note}")
    lines += ["", f"Faults: {len(faults)}"] + [f"  {fault}" for fault in faults]

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if faults:
        sys.exit(f"handoff_gatesim.py: {'; '.join(faults)}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_gatesim.py REPORT.json COMMAND OUT.rpt")
    main(*sys.argv[1:])
