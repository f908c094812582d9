#!/usr/bin/env bash
# Functional-mode equivalence of a netlist of nce_top with an RTL tree, for clock gating;
# START=reset starts both designs from the three resets held
set -euo pipefail

NUM_DIES=16
RTL=
NETLIST=
STAGES=
OUT=
THREADS=4
BUDGET_S=1800
START=free
RESET_CYCLES=4
UNSET=chosen_after_reset
MACROS="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
for word in "$@"; do
    case "$word" in
        NUM_DIES=*|RTL=*|NETLIST=*|STAGES=*|OUT=*|THREADS=*|BUDGET_S=*|START=*|RESET_CYCLES=*|UNSET=*|MACROS=*) declare "$word" ;;
        *) echo "equiv_lp.sh: unknown setting '$word'" >&2; exit 2 ;;
    esac
done
if [ -z "$RTL" ] || [ -z "$NETLIST" ] || [ -z "$OUT" ]; then
    echo "equiv_lp.sh: RTL, NETLIST and OUT must be given" >&2
    exit 2
fi
STAGES=${STAGES:-$(dirname "$NETLIST")/stages}

ref=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $MACROS; do libs+=("$ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"); done

for input in "$NETLIST" "$STAGES" "$RTL/files.f" "$RTL/ihp/files.f"; do
    if [ ! -e "$input" ]; then
        echo "equiv_lp.sh: $input is missing" >&2
        exit 1
    fi
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$OUT"
work=$(readlink -f "$OUT")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml" "$work/difference.vcd"
mkdir -p "$work/in"

# RTL sources as synthesis reads them. The lists name files from the tree's own
# root, so they are read there and never from the project's rtl/.
tree=$(dirname "$(readlink -f "$RTL")")
sources=()
for list in rtl/files.f rtl/ihp/files.f; do
    while read -r line; do
        line=${line%%//*}
        line=${line%%#*}
        line=$(echo "$line" | xargs)
        [ -z "$line" ] && continue
        if [ -e "$tree/$line" ]; then
            sources+=("$tree/$line")
        elif [ -e "$tree/$(dirname "$list")/$line" ]; then
            sources+=("$tree/$(dirname "$list")/$line")
        else
            echo "equiv_lp.sh: $line of $list is not in $tree" >&2
            exit 1
        fi
    done < "$tree/$list"
done

lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done

# Reference from the RTL tree
gatesyn ref --top nce_top "${lib_words[@]}" -G "NUM_DIES=$NUM_DIES" \
    --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

cp "$NETLIST" "$work/in/net.v"
cp -r "$STAGES" "$work/in/stages"

# Functional mode only: scan_en is held at 0, since every gate opens on it. The
# synchronized resets end just after a clock edge, so an edge that meets the
# end of a clear does not count; a new gate is open in reset and would
# otherwise load in that edge. From reset, both designs start with the three
# raw resets held together, and test_mode is held at 0 too, since it hands the
# resets to the ports past their synchronizers. The storage flops have no
# reset and are written before they are read, so by default they may take any
# value after the reset.
case $START in
    free) start_words=("mode: replace") ; constants="{scan_en: 0}" ;;
    reset) start_words=("mode: reset" "reset: {core_rst_n: 0, phy_rst_n: 0, apb_rst_n: 0}"
                        "reset_cycles: $RESET_CYCLES" "unset_registers: $UNSET" "trace_vcd: difference.vcd")
           constants="{scan_en: 0, test_mode: 0}" ;;
    *) echo "equiv_lp.sh: START is $START, not free or reset" >&2; exit 2 ;;
esac
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'nce_top'"
    echo "verilog_design2_top: 'nce_top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    printf '%s\n' "${start_words[@]}"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'phy_clk', 'apb_clk']"
    echo "control_rule: off"
    echo "constants: $constants"
    echo "race: hold"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $BUDGET_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|Found difference" eqcheck.log || true
case $status in
    0) echo "equiv_lp.sh: proved equal ($work/report.json)" ;;
    1) echo "equiv_lp.sh: NOT equal, see $work/report.json" >&2 ;;
    2) echo "equiv_lp.sh: no answer within the budget, see $work/eqcheck.log" >&2 ;;
    *) echo "equiv_lp.sh: eqcheck could not run (exit $status), see $work/eqcheck.log" >&2 ;;
esac
exit $status
