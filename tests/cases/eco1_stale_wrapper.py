"""deliberate test bug: a copy of the ECO's polarity wrapper with one register's inversion dropped

Usage: eco1_stale_wrapper.py WRAPPER.v OUT.v
"""

import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"cfg_die_mapped \^ 16'h([0-9a-f]+)", text)
if not match:
    raise SystemExit("eco1_stale_wrapper: the wrapper inverts no die map bit")
mask = int(match.group(1), 16) & ~1
text = text.replace(match.group(0), f"cfg_die_mapped ^ 16'h{mask:x}")
open(sys.argv[2], "w").write(text)
