#!/bin/bash
# tools/sim_bench.sh threads=N dir=DIR top=TOP log=FILE timeout=S [vcd=FILE] [sram=MACRO] FILES.. +PLUSARGS..
# Runs a testbench in DIR, where its includes and data files resolve, with the kit's cell and SRAM
# models as libraries. The exit code is the simulator's; the bench's verdict is in the log.
# vcd=FILE dumps every signal of the design, unpacked arrays included, into FILE.
set -euo pipefail

threads=4
timeout=600
vcd=
sram=RM_IHPSG13_1P_256x64_c2_bm_bist
files=()
plusargs=()
for word in "$@"; do
    case "$word" in
        threads=*) threads="${word#*=}" ;;
        dir=*) dir="${word#*=}" ;;
        top=*) top="${word#*=}" ;;
        log=*) log="${word#*=}" ;;
        timeout=*) timeout="${word#*=}" ;;
        vcd=*) vcd="${word#*=}" ;;
        sram=*) sram="${word#*=}" ;;
        +*) plusargs+=("$word") ;;
        *) files+=("$word") ;;
    esac
done

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
libraries=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
           "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
           "$kit/sg13g2_sram/verilog/$sram.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# FILE LIST
log="$(realpath -m "$log")"
mkdir -p "$(dirname "$log")"
list="${log%.log}.f"
: > "$list"
for file in "${files[@]}"; do
    realpath -e "$file" >> "$list"
done
for file in "${libraries[@]}"; do
    echo "-v $(realpath -e "$file")" >> "$list"
done

# VALUE DUMP
dump=()
if [ -n "$vcd" ]; then
    vcd="$(realpath -m "$vcd")"
    mkdir -p "$(dirname "$vcd")"
    dump=(-vcd "$vcd" +vcd_arrays)
fi

# RUN
cd "$dir"
command=(poppy sim --threads "$threads" -f "$list" --top "$top" -nospecify "${dump[@]}" "${plusargs[@]}")
echo "${command[*]}" > "$log"
status=0
timeout "$timeout" "${command[@]}" >> "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "simulation timed out after $timeout s, see $log" >&2
fi
exit "$status"
