"""Copy of nce_die_ctx.v with the condition of the urgent slot's storage write (line 621) replaced by 1'b1, for every die of the generate loop.

Usage: slot_write_stuck.py NCE_DIE_CTX.v OUT.v
"""

import re
import sys

source, output = sys.argv[1:3]
with open(source) as file:
    lines = file.readlines()

# The storage write is the 'if (slot_write)' whose next line loads the slot from the write bus.
condition = re.compile(r"^(\s*if \()slot_write(\) begin\s*)$")
load = re.compile(r"^\s*slot\s*<=\s*\{urgent_write_tag, urgent_write_row\};")
matches = [number for number, line in enumerate(lines[:-1]) if condition.match(line) and load.match(lines[number + 1])]
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} slot writes from the urgent write bus, expected one")

number = matches[0]
lines[number] = condition.sub(r"\g<1>1'b1\g<2>", lines[number])
with open(output, "w") as file:
    file.writelines(lines)
print(f"{output}: line {number + 1} of {source} is now '{lines[number].strip()}'")
