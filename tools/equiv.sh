#!/bin/bash
# tools/equiv.sh threads=N name=NAME netlist=FILE [hints=DIR] [top=MODULE sram=MACRO] corr_rx=N RTL_FILES..
# tools/equiv.sh threads=N name=NAME netlist=FILE golden=NETLIST [top=MODULE sram=MACRO] [report=FILE]
# Proves NETLIST equal to the RTL, or to another netlist, with eqcheck, in build/eqcheck/NAME. Exit 0 only on a proof.
# report= gets a copy of the JSON report, whatever the verdict.
set -euo pipefail

rtl_files=()
top=glazing_ddm
sram=RM_IHPSG13_1P_256x64_c2_bm_bist
hints=""
golden=""
report=""
for word in "$@"; do
    case "$word" in
        threads=*) threads="${word#*=}" ;;
        name=*) name="${word#*=}" ;;
        netlist=*) netlist="${word#*=}" ;;
        hints=*) hints="${word#*=}" ;;
        golden=*) golden="${word#*=}" ;;
        report=*) report="$(realpath -m "${word#*=}")" ;;
        corr_rx=*) corr_rx="${word#*=}" ;;
        top=*) top="${word#*=}" ;;
        sram=*) sram="${word#*=}" ;;
        *) rtl_files+=("$word") ;;
    esac
done

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cell_lib="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram_lib="$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"

# eqcheck refuses paths through a link and inputs in its own folder: work in the real folder, inputs in in/
work="$(realpath -m build)/eqcheck/$name"
rm -rf "$work"
mkdir -p "$work/in"

# SCAN OUTPUT
# scan_out is tied off in the RTL and driven by the chains after stitching, so it is compared in neither.
strip_scan_out() {
    python3 - "$1" "$2" "$top" <<'EOF2'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"^module " + re.escape(sys.argv[3]) + r"\b", text, re.M).start()
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b", "", text[start:end])
text = text[:start] + header + text[end:]
text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("equiv: no output scan_out in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF2
}

# REFERENCE
if [ -n "$golden" ]; then
    strip_scan_out "$golden" "$work/in/reference.v"
    reference_line="['in/reference.v']"
    netlist_line="['in/netlist.v']"
    cells_line=""
else
    gatesyn ref --top "$top" --threads "$threads" -G "CORR_RX=$corr_rx" \
        --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
        --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl_files[@]}" \
        2> "$work/reference.log"
    reference_line="['in/reference.v', 'in/reference.v.boxes']"
    netlist_line="['in/netlist.v', 'in/reference.v.boxes']"
    cells_line="coarse_cells: true"
fi

# NETLIST
strip_scan_out "$netlist" "$work/in/netlist.v"

hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_line="hints: ['in/hints']"
fi

# JOB
# Two related clocks, so the pulse rule is off; scan_en is held at 0 as in functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - $reference_line
  - $netlist_line
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
$cells_line
clock: ['clk', 'axi_aclk']
control_rule: off
constants: {scan_en: 0}
$hint_line
threads: $threads
budget_wall_s: 5400
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -5 run.log
if [ -n "$report" ]; then
    mkdir -p "$(dirname "$report")"
    cp report.json "$report"
fi
exit $status
