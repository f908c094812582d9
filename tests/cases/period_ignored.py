#!/usr/bin/env python3
"""Copy of a testbench that no longer reads +period_ns, so it runs at its default period."""

import re
import sys

source, output = sys.argv[1:3]
with open(source) as file:
    lines = file.readlines()

plusarg = re.compile(r'\$value\$plusargs\s*\(\s*"period_ns=')
matches = [number for number, line in enumerate(lines) if plusarg.search(line)]
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} reads of +period_ns, expected one")

del lines[matches[0]]
with open(output, "w") as file:
    file.writelines(lines)
print(f"{output}: line {matches[0] + 1} of {source} removed")
