#!/usr/bin/env python3
"""Copy a port trace with its first two-plane read issued as two single-plane reads (32h made 30h)."""

import re
import sys


def row_text(address):
    row = address[2] | address[3] << 8 | address[4] << 16
    lun = "lun 1 " if row >> 20 & 1 else ""
    return f"{lun}{row >> 9 & 0x7ff}.{row >> 8 & 1}.{row & 0xff}"


def main(source, target):
    with open(source, encoding="ascii") as handle:
        lines = handle.read().splitlines()

    # The bus cycles of each chip enable, as (line index, type, byte)
    cycles = {}
    for index, line in enumerate(lines):
        words = line.split(" ")
        if len(words) == 9 and words[2] == "cyc":
            cycles.setdefault(words[4], []).append((index, int(words[6]), int(words[8], 16) & 0xff))

    for enables, sequence in cycles.items():
        for place in range(6, len(sequence) - 7):
            window = sequence[place - 6:place + 8]
            shape = [(kind, value if kind == 0 else None) for _, kind, value in window]
            expected = [(0, 0x00)] + [(1, None)] * 5 + [(0, 0x32), (0, 0x00)] + [(1, None)] * 5 + [(0, 0x30)]
            if shape != expected:
                continue
            first = [value for _, _, value in window[1:6]]
            second = [value for _, _, value in window[8:13]]
            index = window[6][0]
            lines[index] = re.sub(r"dq 0032$", "dq 0030", lines[index])
            with open(target, "w", encoding="ascii") as handle:
                handle.write("\n".join(lines) + "\n")

            # Die by the reset map: LUN d mod 2 of chip enable d / 2
            low = [bit for bit in range(len(enables) * 4) if not int(enables, 16) >> bit & 1]
            die = 2 * low[0] + (first[4] >> 4 & 1)
            pair = f"{row_text(first)} + {row_text(second)}"
            print(f"line {index + 1}: the pair {pair} of die {die} made two reads")
            print(re.escape(f"in die {die} bus operations item ") + "[0-9]+" +
                  re.escape(f": 'read {row_text(first)}', release-1.7-rtl has 'read {pair}'"))
            return 0

    print(f"q1p_die_repair: no two-plane read in {source}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: q1p_die_repair.py TRACE OUT", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
