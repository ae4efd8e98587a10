source [file join [file dirname [info script]] config.tcl]
load_stage $results/5_1_balance.odb 1

# EXTRACTED TIMING
extract_routed final
read_port_budgets
report_stage final
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_spares final

# OUTPUTS
write_db $results/6_final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/${design}_final.v
