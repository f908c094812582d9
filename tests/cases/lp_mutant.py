#!/usr/bin/env python3
"""Copy of an RTL tree's rtl/ with one of sign-off's mutants of nce_die_ctx.v applied."""

import shutil
import sys
from pathlib import Path

# The mutants are written as source edits that act on one die of the generate
# loop only. Each edit must match exactly once.
MUTANTS = {
    # g_die[0].slot_aborted is never reset (caught by the bench, a failing case)
    "22": [
        ("                    slot_aborted  <= 1'b0;\n",
         "                    if (index != 0) slot_aborted <= 1'b0;\n"),
    ],
    # g_die[14].kind is never reset
    "23": [
        ("                    kind          <= K_READ;\n",
         "                    if (index != 14) kind <= K_READ;\n"),
    ],
    # 'state == S_UNINIT' stuck at 1 in g_die[3].starting
    "97": [
        ("wire starting   = reset_start & usable & ((state == S_UNINIT) | (state == S_IDLE));",
         "wire starting   = reset_start & usable & (((index == 3) | (state == S_UNINIT)) | (state == S_IDLE));"),
    ],
    # g_die[11].pair stuck at 1, from reset on (the failing case)
    "111": [
        ("                    pair          <= 1'b0;\n",
         "                    pair          <= (index == 11);\n"),
        ("                    pair          <= pair_next;\n",
         "                    pair          <= pair_next | (index == 11);\n"),
    ],
    # g_die[0].pair stuck at 0 in the '~pair' of shift_head
    "112": [
        ("wire shift_head  = retire & head1_valid & ~pair;",
         "wire shift_head  = retire & head1_valid & ~(pair & (index != 0));"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: lp_mutant.py {{{','.join(MUTANTS)}}} TREE OUT_TREE")
    number, tree, out_tree = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

    source = tree / "rtl" / "nce_die_ctx.v"
    if not source.is_file():
        sys.exit(f"lp_mutant.py: {source} is missing")
    text = source.read_text()
    for old, new in MUTANTS[number]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"lp_mutant.py: mutant {number}: {count} matches of {old.strip()!r} in {source}, not one")
        text = text.replace(old, new)

    if (out_tree / "rtl").exists():
        shutil.rmtree(out_tree / "rtl")
    shutil.copytree(tree / "rtl", out_tree / "rtl")
    (out_tree / "rtl" / "nce_die_ctx.v").write_text(text)
    print(f"mutant {number} applied to {out_tree / 'rtl' / 'nce_die_ctx.v'}")


if __name__ == "__main__":
    main()
