#!/bin/bash
# tools/synth.sh threads=N out=DIR corr_rx=N layout=flat|units [top=MODULE sram=MACRO sdc=FILE] RTL_FILES..
# flat: DIR/TOP.v with its reports and the stages for eqcheck; units: DIR/cells_by_unit.txt
set -euo pipefail

top=glazing_ddm
for word in "$@"; do
    case "$word" in
        out=*) out="${word#*=}" ;;
        corr_rx=*) corr_rx="${word#*=}" ;;
        layout=*) layout="${word#*=}" ;;
        top=*) top="${word#*=}" ;;
    esac
done
mkdir -p "$out"
log="$out/$layout.log"

rm -rf "$out/stages"
if ! gatesyn tools/synth.tcl "$@" > "$log" 2>&1; then
    tail -30 "$log"
    echo "synthesis failed, see $log" >&2
    exit 1
fi
grep -h "FLOW-040" "$log" || true

if [ "$layout" = flat ]; then
    python3 tools/share_ties.py "$out/$top.raw.v" "$out/$top.v" | tee -a "$log"
else
    python3 tools/unit_cells.py "$out/units.v" "$top" "$corr_rx" > "$out/cells_by_unit.txt"
    cat "$out/cells_by_unit.txt"
fi
