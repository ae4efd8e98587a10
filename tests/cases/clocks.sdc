create_clock -name clk -period 6.6667 [get_ports clk]
create_clock -name axi_aclk -period 13.3334 [get_ports axi_aclk]
set_input_delay 1.0 -clock clk [get_ports data_in]
set_output_delay 1.0 -clock axi_aclk [get_ports data_out]
