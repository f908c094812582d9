#!/usr/bin/env python3
"""Copy of an RTL file with the reset assignment of one register removed."""

import re
import sys

source, register, output = sys.argv[1:4]
with open(source) as file:
    lines = file.readlines()

# The reset value is the constant assignment, the only one of its kind.
reset = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*\d*'[bdh][0-9a-fA-F_]+\s*;")
matches = [number for number, line in enumerate(lines) if reset.match(line)]
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} constant assignments of {register}, expected one")

del lines[matches[0]]
with open(output, "w") as file:
    file.writelines(lines)
print(f"{output}: line {matches[0] + 1} of {source} removed")
