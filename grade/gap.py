"""Gap between the flow's and sign-off's setup slack on the same endpoints.

    python3 grade/gap.py FLOW.tsv SIGNOFF.tsv REPORT [LIMIT_NS]

Endpoints whose sign-off slack lies below LIMIT_NS (default 1.0) count for the
summary, since those are the ones that the flow's margin must cover.
"""

import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit("gap: %s:%d: unreadable line %r" % (path, number, line))
            clock, endpoint, slack = fields
            slacks[(clock, endpoint)] = float(slack)
    if not slacks:
        sys.exit("gap: no endpoints in " + path)
    return slacks


def main():
    flow = read(sys.argv[1])
    signoff = read(sys.argv[2])
    report = sys.argv[3]
    limit = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0

    missing = sorted(set(flow) ^ set(signoff))
    if missing:
        sys.exit("gap: %d endpoints are in one view only, such as %s" % (len(missing), missing[:3]))

    # Positive gap: sign-off reads the endpoint slower than the flow
    rows = []
    for key in flow:
        if signoff[key] < limit:
            rows.append((flow[key] - signoff[key], key, flow[key], signoff[key]))
    if not rows:
        sys.exit("gap: no endpoint below %.3f ns in sign-off's view" % limit)
    rows.sort(reverse=True)
    gaps = [row[0] for row in rows]
    lines = [
        "Setup slack at the slow corner, flow's view against sign-off's, on the %d endpoints"
        " with less than %.3f ns in sign-off's view" % (len(rows), limit),
        "",
        "largest gap %.3f ns, smallest %.3f ns, mean %.3f ns" % (max(gaps), min(gaps), sum(gaps) / len(gaps)),
        "worst flow slack %.3f ns, worst sign-off slack %.3f ns"
        % (min(flow.values()), min(signoff.values())),
        "",
        "%-9s %-56s %8s %8s %7s" % ("clock", "endpoint", "flow", "signoff", "gap"),
    ]
    for gap, (clock, endpoint), flow_slack, signoff_slack in rows[:25]:
        lines.append("%-9s %-56s %8.3f %8.3f %7.3f" % (clock, endpoint, flow_slack, signoff_slack, gap))
    lines.append("...")
    for gap, (clock, endpoint), flow_slack, signoff_slack in rows[-5:]:
        lines.append("%-9s %-56s %8.3f %8.3f %7.3f" % (clock, endpoint, flow_slack, signoff_slack, gap))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
