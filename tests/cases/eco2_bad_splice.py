#!/usr/bin/env python3
"""Copy of a spliced DEF with one fault that the metal fix's check must find."""

import sys

# Fault kinds: a new wire on Metal5, a new via up to Metal5, or a held net moved
FAULTS = ("metal5", "via4", "held")


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in FAULTS:
        sys.exit(f"usage: eco2_bad_splice.py SPLICED_DEF ROUTE_LIST OUT_DEF {'|'.join(FAULTS)}")
    def_path, list_path, out_path, fault = sys.argv[1:]
    with open(list_path) as file:
        listed = [line.split()[1] for line in file if line.split()[:1] in (["route"], ["branch"])]
    with open(def_path) as file:
        lines = file.readlines()

    in_nets = False
    net = None
    done = None
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets or done is not None:
            continue
        if words[:1] == ["-"]:
            net = words[1]
        if fault == "held" and net not in listed and words[:1] == ["NEW"] and "(" in words:
            # shift one held point by a track
            at = words.index("(")
            words[at + 1] = str(int(words[at + 1]) + 480)
            lines[index] = "      " + " ".join(words) + "\n"
            done = net
        elif fault != "held" and net in listed and words[-1:] == [";"] and "(" in words:
            x, y = words[words.index("(") + 1:words.index("(") + 3]
            y = y if y != "*" else "0"
            if fault == "metal5":
                extra = f"      NEW Metal5 ( {x} {y} ) ( {int(x) + 4800} * ) ;\n"
            else:
                extra = f"      NEW Metal4 ( {x} {y} ) Via4_YX ;\n"
            lines[index] = line.rstrip().rstrip(";").rstrip() + "\n"
            lines.insert(index + 1, extra)
            done = net
    if done is None:
        sys.exit("eco2_bad_splice: found no net to change")
    with open(out_path, "w") as out:
        out.writelines(lines)
    print(done)


if __name__ == "__main__":
    main()
