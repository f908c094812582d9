"""deliberate test bug: a timing list with one register data pin dropped or renamed

Usage: spares_cost_endpoint.py dropped|renamed LIST OUT

Prints the MISS lines that the comparison must give for it.
"""

import re
import sys

how, source, target = sys.argv[1:4]
lines = open(source).read().splitlines()
scene = "_".join(re.match(r"# mode (\S+) corner (\S+)", lines[0]).groups())
items = [line.split() for line in lines[1:-1]]
holds = {name for kind, name, _ in items if kind == "hold"}
chosen = next(name for kind, name, _ in items
              if kind == "setup" and name.endswith("/D") and name in holds and not name.startswith("spare_"))
renamed = "spare_999_flop0/D"

kept = []
for kind, name, value in items:
    if name == chosen:
        if how == "dropped":
            continue
        name = renamed
    kept.append(f"{kind} {name} {value}")
kept.sort()

with open(target, "w") as file:
    file.write("\n".join([lines[0]] + kept + [f"# end {len(kept)} items"]) + "\n")

for kind in ("hold", "setup"):
    print(f"MISS {scene}: {kind} {chosen} is in the base layout only")
if how == "renamed":
    for kind in ("hold", "setup"):
        print(f"MISS {scene}: {kind} {renamed} is in the new layout only and is no flop of the spare map")
