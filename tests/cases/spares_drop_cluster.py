#!/usr/bin/env python3
"""Copy of a final DEF without one spare cluster's components; their nets are left as they are."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spares_drop_cluster.py FINAL_DEF CLUSTER OUT_DEF")
    def_path, cluster, out_path = sys.argv[1:]
    prefix = f"- spare_{int(cluster)}_"

    with open(def_path) as design:
        lines = design.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = lines.index("END COMPONENTS\n")
    kept = [line for line in lines[start + 1:end] if not line.lstrip().startswith(prefix)]
    dropped = end - start - 1 - len(kept)
    if dropped == 0:
        sys.exit(f"{def_path}: no cells of cluster {cluster}")
    if any(not line.rstrip().endswith(";") for line in lines[start + 1:end]):
        sys.exit(f"{def_path}: a component spans lines")

    count = int(lines[start].split()[1])
    with open(out_path, "w") as out:
        out.writelines(lines[:start] + [f"COMPONENTS {count - dropped} ;\n"] + kept + lines[end:])
    print(f"cluster {cluster}: {dropped} cells taken out")


if __name__ == "__main__":
    main()
