# CLOCKS
create_clock -name clk -period 6.6667 [get_ports clk]
create_clock -name axi_aclk -period 13.3334 [get_ports axi_aclk]

# MODE
# Functional mode: scan shift is off and every reset synchronizer is in use, not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] glazing_ddm_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_aclk]

# FFT stream
set_input_delay {*}$core_edge -max 3.3 $fft_inputs
set_input_delay {*}$core_edge -min 0.0 $fft_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports fft_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports fft_ready]

# Cube stream
set_output_delay {*}$core_edge -max 3.6 $cube_outputs
set_output_delay {*}$core_edge -min 0.0 $cube_outputs
set_input_delay {*}$core_edge -max 3.6 [get_ports cube_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports cube_ready]

# Trims
set_output_delay {*}$core_edge -max 4.0 $trim_outputs
set_output_delay {*}$core_edge -min 0.0 $trim_outputs

# AXI4-Lite
set_input_delay {*}$axi_edge -max 5.8 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 5.8 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Scan and test ports
set_input_delay {*}$core_edge -max 3.3 [concat $core_scan_inputs $test_controls]
set_input_delay {*}$core_edge -min 0.0 [concat $core_scan_inputs $test_controls]
set_output_delay {*}$core_edge -max 3.6 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_edge -max 3.3 $axi_scan_input
set_input_delay {*}$axi_edge -min 0.0 $axi_scan_input
set_output_delay {*}$axi_edge -max 3.6 $axi_scan_output
set_output_delay {*}$axi_edge -min 0.0 $axi_scan_output

# RESETS
# The resets are timed from the clock edge at their pins, not from the registers' mean arrival,
# so that their bound stays a wire budget whatever the clock trees' insertion delay.
set_input_delay -clock clk -max 3.3 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock axi_aclk -max 5.8 [get_ports axi_aresetn]
set_input_delay -clock axi_aclk -min 0.0 [get_ports axi_aresetn]

# rst_n and axi_aresetn are asserted asynchronously and reach only the clears of the reset synchronizers,
# which release them in step with the clock. A bound of 1 ns past each input delay keeps their
# wires short, and hold does not apply.
set_max_delay 4.3 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 6.8 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from $resets
