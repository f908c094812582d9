#!/usr/bin/env python3
"""Copy a port trace without the first read completion of the lowest die that has one."""

import re
import sys

OPS = ("read", "program", "erase", "reserved")
CODES = ("OK", "FAIL", "ABORTED", "REJECTED")


def text(word):
    urgent = " urgent" if word >> 16 & 1 else ""
    return f"tag {word >> 24:02x} {OPS[word >> 17 & 3]}{urgent} status {word >> 8 & 0xff:02x} {CODES[word & 3]}"


def main(source, target):
    with open(source, encoding="ascii") as handle:
        lines = handle.read().splitlines()

    # The completions of each die in order, as (line index, word)
    completions = {}
    for index, line in enumerate(lines):
        words = line.split(" ")
        if len(words) == 4 and words[2] == "cpl":
            word = int(words[3], 16)
            completions.setdefault(word >> 19 & 0x1f, []).append((index, word))

    for die, sequence in sorted(completions.items()):
        for place, (index, word) in enumerate(sequence):
            if word >> 17 & 3 != 0:
                continue
            with open(target, "w", encoding="ascii") as handle:
                handle.write("\n".join(lines[:index] + lines[index + 1:]) + "\n")
            following = f"'{text(sequence[place + 1][1])}'" if place + 1 < len(sequence) else "nothing more"
            print(f"line {index + 1}: completion {word:08x} of die {die} dropped")
            print(re.escape(f"in die {die} completions item {place + 1}: {following}, "
                            f"release-1.7-rtl has '{text(word)}'"))
            return 0

    print(f"q1p_die_drop_completion: no read completion in {source}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: q1p_die_drop_completion.py TRACE OUT", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
