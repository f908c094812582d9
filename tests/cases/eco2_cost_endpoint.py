"""deliberate test bug: release 1.4's timing list turned into release 1.5's, then doctored

Usage: eco2_cost_endpoint.py good|dropped|added|lost LIST OUT FIX_ENDPOINT...

The good list is LIST with a setup and a hold check at each fix flop's D, as
release 1.5 times them, taking the values of the flop's own reset pin. The
doctored copies of it drop a register's data pin, add the D of a spare flop
that the fix leaves alone, or lose the first fix flop's D. Prints the MISS
lines that the comparison must give.
"""

import re
import sys

how, source, target = sys.argv[1:4]
endpoints = sys.argv[4:]
lines = open(source).read().splitlines()
scene = "_".join(re.match(r"# mode (\S+) corner (\S+)", lines[0]).groups())
items = {(kind, name): value for kind, name, value in (line.split() for line in lines[1:-1])}

fix_flops = [endpoint for endpoint in endpoints if re.fullmatch(r"spare_\d+_flop\d+/D", endpoint)]
if not fix_flops:
    sys.exit("eco2_cost_endpoint: no fix flop among the fix endpoints")
for endpoint in fix_flops:
    flop = endpoint.split("/")[0]
    for kind in ("setup", "hold"):
        if (kind, endpoint) not in items:
            items[(kind, endpoint)] = items[(kind, f"{flop}/RESET_B")]


def plain(name):
    return re.sub(r"\$[^/]*(?=/[^/]*$)", "", name)


expected = []
if how == "dropped":
    holds = {name for kind, name in items if kind == "hold"}
    chosen = next(name for kind, name in sorted(items)
                  if kind == "setup" and name.endswith("/D") and name in holds
                  and not name.startswith("spare_") and plain(name) not in endpoints)
    for kind in ("hold", "setup"):
        del items[(kind, chosen)]
        expected.append(f"MISS {scene}: {kind} {chosen} is in the base layout only")
elif how == "added":
    used = {endpoint.split("/")[0] for endpoint in fix_flops}
    flop = next(name.split("/")[0] for kind, name in sorted(items)
                if kind == "setup" and name.endswith("/RESET_B") and name.startswith("spare_")
                and name.split("/")[0] not in used)
    for kind in ("hold", "setup"):
        items[(kind, f"{flop}/D")] = items[(kind, f"{flop}/RESET_B")]
        expected.append(f"MISS {scene}: {kind} {flop}/D is in the new layout only")
elif how == "lost":
    for kind in ("setup", "hold"):
        del items[(kind, fix_flops[0])]
        expected.append(f"MISS {scene}: fix endpoint {fix_flops[0]} has no {kind} check in the new layout")
elif how != "good":
    sys.exit(f"eco2_cost_endpoint: unknown case {how}")

kept = sorted(f"{kind} {name} {value}" for (kind, name), value in items.items())
with open(target, "w") as file:
    file.write("\n".join([lines[0]] + kept + [f"# end {len(kept)} items"]) + "\n")
print("\n".join(expected))
