#!/usr/bin/env python3
"""Check the read's 30h-to-first-poll time in a log of the timer poll testbench."""

import argparse
import re
import sys

PERIOD = re.compile(r"^timer-poll: core_clk period (\d+\.\d+) ns,")
ELAPSED = re.compile(r"^timer-poll: 30h to first poll (\d+\.\d+) us, (\d+\.\d+) ticks$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--period", type=float, required=True, help="core_clk period the run must show, ns")
    bound = parser.add_mutually_exclusive_group(required=True)
    bound.add_argument("--at-least", type=float, metavar="US")
    bound.add_argument("--below", type=float, metavar="US")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        sys.exit(f"poll-time: {args.log}: {error.strerror}")

    periods = [float(match.group(1)) for match in map(PERIOD.match, lines) if match]
    times = [float(match.group(1)) for match in map(ELAPSED.match, lines) if match]
    if len(periods) != 1:
        sys.exit(f"poll-time: {args.log}: {len(periods)} core_clk period lines, expected 1")
    if len(times) != 1:
        sys.exit(f"poll-time: {args.log}: {len(times)} first poll lines, expected 1")
    if abs(periods[0] - args.period) > 0.0005:
        sys.exit(f"poll-time: {args.log}: core_clk period {periods[0]:.3f} ns, expected {args.period:.3f} ns")

    elapsed = times[0]
    if args.at_least is not None:
        rule = f"at least {args.at_least:g} us"
        passed = elapsed >= args.at_least
    else:
        rule = f"below {args.below:g} us"
        passed = elapsed < args.below
    verdict = "passed" if passed else "FAILED"
    print(f"poll-time: {args.log}: {elapsed:.3f} us at core_clk {periods[0]:.3f} ns, {rule}: {verdict}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
