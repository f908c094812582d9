#!/usr/bin/env bash
# Equivalence of a netlist of nce_top with its RTL, which passes only on a proof
set -euo pipefail

KIT=ihp
NUM_DIES=16
RTL=rtl
NETLIST=
STAGES=
OUT=
SCAN=0
THREADS=4
GOLDEN_X=free
BUDGET_S=3600
MACROS="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
for word in "$@"; do
    case "$word" in
        KIT=*|NUM_DIES=*|RTL=*|NETLIST=*|STAGES=*|OUT=*|SCAN=*|THREADS=*|GOLDEN_X=*|BUDGET_S=*|MACROS=*) declare "$word" ;;
        *) echo "equiv.sh: unknown setting '$word'" >&2; exit 2 ;;
    esac
done
folder=$KIT
if [ "$NUM_DIES" != 16 ]; then folder=$KIT/n$NUM_DIES; fi
NETLIST=${NETLIST:-build/syn/$folder/nce_top.v}
STAGES=${STAGES:-$(dirname "$NETLIST")/stages}
OUT=${OUT:-build/eq/$folder}

# Kit views: cells first, then the SRAMs. MACROS names the IHP macros only.
case "$KIT" in
    ihp)
        ref=$PDK_ROOT/ihp-sg13g2/libs.ref
        libs=("$ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
        for macro in $MACROS; do libs+=("$ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"); done ;;
    sky130)
        ref=$PDK_ROOT/sky130A/libs.ref
        libs=("$ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
              "$ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
              "$ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib") ;;
    *) echo "equiv.sh: KIT must be ihp or sky130" >&2; exit 2 ;;
esac

for input in "$NETLIST" "$STAGES" "$RTL/files.f"; do
    if [ ! -e "$input" ]; then
        echo "equiv.sh: $input is missing" >&2
        exit 1
    fi
done

# The checker refuses paths through links, so work in the real folder, with
# every input one folder below it.
mkdir -p "$OUT"
work=$(readlink -f "$OUT")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# RTL sources, as synthesis reads them
sources=()
read_list() {
    local folder line
    folder=$(dirname "$1")
    while read -r line; do
        line=${line%%//*}
        line=${line%%#*}
        line=$(echo "$line" | xargs)
        [ -z "$line" ] && continue
        if [ -e "$line" ]; then sources+=("$line"); else sources+=("$folder/$line"); fi
    done < "$1"
}
read_list "$RTL/files.f"
if [ -e "$RTL/$KIT/files.f" ]; then
    read_list "$RTL/$KIT/files.f"
else
    for file in "$RTL/$KIT"/*.v; do sources+=("$file"); done
fi

lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done

remove=()
if [ "$SCAN" = 1 ]; then remove=(--remove-port scan_out); fi

# Reference
gatesyn ref --top nce_top "${lib_words[@]}" -G "NUM_DIES=$NUM_DIES" "${remove[@]}" \
    --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# Candidate. With stitched chains (SCAN=1) scan_out is taken off both designs,
# as an inner wire of a copy of the netlist, and scan_en is held at 0 below.
if [ "$SCAN" = 1 ]; then
    python3 - "$NETLIST" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'module\s+nce_top\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit('equiv.sh: scan_out is not declared once as an output in the netlist')
open(sys.argv[2], 'w').write(text)
EOF
else
    cp "$NETLIST" "$work/in/net.v"
fi
cp -r "$STAGES" "$work/in/stages"

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'nce_top'"
    echo "verilog_design2_top: 'nce_top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $GOLDEN_X"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'phy_clk', 'apb_clk']"
    # The three clocks are unrelated, so glitches and crossings are left to the crossing check.
    echo "control_rule: off"
    if [ "$SCAN" = 1 ]; then echo "constants: {scan_en: 0}"; fi
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $BUDGET_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv.sh: proved equal ($work/report.json)" ;;
    1) echo "equiv.sh: NOT equal, see $work/report.json" >&2 ;;
    2) echo "equiv.sh: no answer within the budget, see $work/eqcheck.log" >&2 ;;
    *) echo "equiv.sh: eqcheck could not run (exit $status), see $work/eqcheck.log" >&2 ;;
esac
exit $status
