#!/usr/bin/env python3
"""Compare port traces of the workload run, each against the first, clock by clock."""

import re
import sys

DOMAINS = ("core", "phy", "apb")
TRANSACTION = re.compile(r"^(core|phy|apb) \d+ (cmd|cpl|enc_req|enc|dec|credit|cyc|dq_in|write|read)( [0-9a-z_]+)*$")
END = re.compile(r"^end core \d+ phy \d+ apb \d+$")


class TraceError(Exception):
    pass


def read_trace(label, path):
    """Lines of each clock in order, with their line numbers, and the end line."""
    domains = {domain: [] for domain in DOMAINS}
    end = None
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise TraceError(f"{label}: cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if end is not None:
                raise TraceError(f"{label}: line {number} of {path} follows the end line: {line!r}")
            if END.match(line):
                end = (number, line)
            elif TRANSACTION.match(line):
                domains[line.split(" ", 1)[0]].append((number, line))
            else:
                raise TraceError(f"{label}: unparsed line {number} of {path}: {line!r}")
    if end is None:
        raise TraceError(f"{label}: {path} has no end line, so the run did not finish")
    if not any(domains.values()):
        raise TraceError(f"{label}: {path} holds no transaction")
    return domains, end


def first_difference(reference, candidate):
    """The earliest difference, by the reference's line number, or None."""
    found = []
    for domain in DOMAINS:
        ours, theirs = reference[0][domain], candidate[0][domain]
        for index in range(max(len(ours), len(theirs))):
            mine = ours[index] if index < len(ours) else None
            other = theirs[index] if index < len(theirs) else None
            if mine is None or other is None or mine[1] != other[1]:
                where = mine[0] if mine else reference[1][0]
                found.append((where, domain, index + 1, mine, other))
                break
    if reference[1][1] != candidate[1][1]:
        found.append((reference[1][0], "end", 0, reference[1], candidate[1]))
    return min(found, key=lambda item: item[0]) if found else None, len(found)


def main(arguments):
    if len(arguments) < 2 or any("=" not in argument for argument in arguments):
        print("usage: trace_compare.py LABEL=TRACE LABEL=TRACE ...", file=sys.stderr)
        return 2
    traces = []
    try:
        for argument in arguments:
            label, path = argument.split("=", 1)
            domains, end = read_trace(label, path)
            counts = ", ".join(f"{domain} {len(domains[domain])}" for domain in DOMAINS)
            print(f"trace: {label}: {counts} transactions, {end[1]}")
            traces.append((label, (domains, end)))
    except TraceError as error:
        print(f"trace: {error}")
        return 1

    reference_label, reference = traces[0]
    failed = 0
    for label, candidate in traces[1:]:
        difference, clocks = first_difference(reference, candidate)
        if difference is None:
            print(f"trace: {label} equals {reference_label}")
            continue
        failed += 1
        _, domain, index, mine, other = difference
        mine_text = repr(mine[1]) if mine else "nothing more"
        other_text = repr(other[1]) if other else "nothing more"
        if domain == "end":
            print(f"trace: {label} differs from {reference_label} at the end line: {other_text}, "
                  f"{reference_label} has {mine_text}")
        else:
            line = f" (line {other[0]})" if other else ""
            print(f"trace: {label} differs from {reference_label} first at {domain} transaction {index}{line}: "
                  f"{other_text}, {reference_label} has {mine_text}")
        if clocks > 1:
            print(f"trace: {label} differs on {clocks} of the clocks and end line")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
