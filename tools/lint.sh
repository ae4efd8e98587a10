#!/bin/bash
# tools/lint.sh out=DIR [top=MODULE sram=MACRO] RTL_FILES..
set -euo pipefail

rtl_files=()
top=glazing_ddm
sram=RM_IHPSG13_1P_256x64_c2_bm_bist
for word in "$@"; do
    case "$word" in
        out=*) out="${word#*=}" ;;
        top=*) top="${word#*=}" ;;
        sram=*) sram="${word#*=}" ;;
        *) rtl_files+=("$word") ;;
    esac
done
mkdir -p "$out"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

# The kit's clock gate model is a primitive latch that lint cannot build, so the gate is a black box here.
cat > "$out/kit_cells.v" <<'CELLS'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
CELLS

gatesyn lint --rules chip --portable --top "$top" \
    --blackbox sg13g2_slgcp_1 --ours "$out/kit_cells.v" \
    --ours "$kit/sg13g2_sram/verilog/$sram.v" \
    --ours "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${rtl_files[@]}"
