#!/usr/bin/env python3
"""Copy a port trace with the first transaction on one port (cpl, cmd, cyc, ...) a cycle later."""

import sys


def main(source, target, port):
    counts = {}
    moved = None
    with open(source, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split(" ")
        if line.startswith("#") or words[0] == "end":
            continue
        counts[words[0]] = counts.get(words[0], 0) + 1
        if moved is None and len(words) > 2 and words[2] == port:
            words[1] = str(int(words[1]) + 1)
            lines[number - 1] = " ".join(words)
            moved = (words[0], counts[words[0]], number, lines[number - 1], line)
    if moved is None:
        print(f"lp_trace_delay: no {port} transaction in {source}", file=sys.stderr)
        return 1
    with open(target, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    # clock, place among that clock's lines, line number, new line, old line
    print("\t".join(str(item) for item in moved))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: lp_trace_delay.py TRACE OUT PORT", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
