set "::so::activity(clk)" {3e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {3e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {3e+08 0.5}
set "::so::activity(u_alpha.u_gate.u_cell.CLK)" {3e+08 0.5}
set "::so::activity(u_alpha.u_sram.u_macro.A_CLK)" {3e+08 0.5}
set "::so::activity(spare_00_flop0.CLK)" {3e+08 0.5}
set "::so::activity(u_alpha.count\[0\]\$_DFF_PP0_.CLK)" {3e+08 0.5}
set "::so::activity(u_alpha.count\[1\]\$_DFF_PP0_.CLK)" {3e+08 0.5}
set "::so::activity(u_alpha.u_gate.u_cell.GCLK)" {1.2e+07 0.48}
set "::so::activity(u_beta.held\[0\]\$_DFFE_PP_.CLK)" {1.2e+07 0.48}
set "::so::activity(start)" {400000 0.1}
set "::so::activity(u_alpha.u_gate.u_cell.GATE)" {400000 0.1}
set "::so::activity(u_alpha.count\[0\]\$_DFF_PP0_.Q)" {2e+07 0.5}
set "::so::activity(u_alpha.u_sram.u_macro.A_MEN)" {2e+07 0.5}
set "::so::activity(u_alpha.count\[0\]\$_DFF_PP0_.D)" {1.5e+07 0.4}
set "::so::activity(u_alpha.count\[1\]\$_DFF_PP0_.D)" {1e+07 0.5}
set "::so::activity(u_alpha.count\[1\]\$_DFF_PP0_.Q)" {1e+07 0.5}
set "::so::activity(u_alpha.u_sram.u_macro.A_WEN)" {1e+07 0.5}
set "::so::activity(u_alpha.u_sram.u_macro.A_DOUT\[0\])" {3e+06 0.3}
set "::so::activity(u_beta.held\[0\]\$_DFFE_PP_.D)" {3e+06 0.3}
set "::so::activity(u_beta.tie_low.L_LO)" {0 0}
set "::so::activity(u_alpha.u_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_beta.held\[0\]\$_DFFE_PP_.Q)" {200000 0.6}
set "::so::activity(held)" {200000 0.6}
set "::so::activity(spare_00_tielo0.L_LO)" {0 0}
set "::so::activity(spare_00_flop0.D)" {0 0}
foreach name [array names ::so::activity] {
    lappend ::so::names $name
}
