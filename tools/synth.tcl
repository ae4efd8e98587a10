# gatesyn tools/synth.tcl threads=N out=DIR corr_rx=N layout=flat|units [top=MODULE sram=MACRO sdc=FILE]
#   [effort=LEVEL] RTL_FILES..
set option(effort) medium
set option(top) glazing_ddm
set option(sram) RM_IHPSG13_1P_256x64_c2_bm_bist
set option(sdc) constraints/glazing_ddm_func.sdc
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend rtl_files $word
    }
}
set out_dir $option(out)
file mkdir $out_dir
set_thread_count $option(threads)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $option(top)
set sram $option(sram)

# LIBRARIES
# The first library sets the units, so the kit's slow corner comes first and the SRAM's slow view last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Wires are estimated from the metal stack, not from the Liberty wire-load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# CELLS
# Scan flops come with scan insertion and clock gates only through glz_clock_gate. Delay cells are
# kept for hold repair, and latches, tri-state drivers, the bus holder and the antenna diode are no logic here.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_lgcp_1
    sg13g2_dlygate4sd*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp
}
set_clock_gating -off

# Constants come from one tie cell per value through buffers of eight loads each; share_ties.py then
# turns each such buffer into a tie cell of its own.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8

# TIMING
# Paths between registers get 5% on top of the SDC's derate, as room for what placement and routing lose.
# Synthesis also aims at 80% of the period: at the full period it trades every spare picosecond for
# area, and the estimator and correlator then came out with 0.06 ns for scan flops, skew and wires.
set_layout_estimate -figures {derate 0.05 aim 0.8}

# REGISTERS
# Every register of the RTL keeps its name and stores its own value, so the equivalence checks can pair
# the netlist's flops with the RTL's registers. The kit has no flop with a set pin, so registers that
# reset to 1 store the complement behind a clear.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_aresetn}

# DESIGN
read_rtl -top $top -parameter CORR_RX=$option(corr_rx) $rtl_files
if {$option(layout) eq "units"} {
    set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $option(sdc)

# The clock gates are instantiated cells, and an enable that synthesis finds always on would lose its gate.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# SYNTHESIS
if {$option(layout) eq "flat"} {
    synthesize -effort $option(effort) -stages $out_dir/stages
    write_netlist -flat $out_dir/$top.raw.v
    write_register_record -flat $out_dir/registers.tsv
    report_results > $out_dir/results.txt
    report_estimate -path_count 4 > $out_dir/estimate.txt
    report_checks -path_count 20 > $out_dir/paths.txt
    report_check_types > $out_dir/design_rules.txt
    report_cell_usage -flat > $out_dir/cell_usage.txt
} else {
    synthesize -effort $option(effort)
    write_netlist $out_dir/units.v
    report_results > $out_dir/units_results.txt
}
