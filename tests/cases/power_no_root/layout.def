# Written by tests/cases/make_power_cases.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 16 ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 10000 10000 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_1 + PLACED ( 30000 10000 ) N ;
    - u_alpha.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 50000 10000 ) N ;
    - u_alpha.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 70000 10000 ) N ;
    - u_alpha.count\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 90000 10000 ) N ;
    - u_alpha.count\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 110000 10000 ) N ;
    - u_beta.held\[0\]$_DFFE_PP_ sg13g2_dfrbpq_1 + PLACED ( 130000 10000 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 150000 10000 ) N ;
    - _101_ sg13g2_inv_1 + PLACED ( 170000 10000 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 190000 10000 ) N ;
    - hold2 sg13g2_dlygate4sd1_1 + PLACED ( 210000 10000 ) N ;
    - input3 sg13g2_buf_1 + PLACED ( 230000 10000 ) N ;
    - u_beta.tie_low sg13g2_tielo + PLACED ( 250000 10000 ) N ;
    - spare_00_flop0 sg13g2_sdfrbp_1 + PLACED ( 270000 10000 ) N ;
    - spare_00_tielo0 sg13g2_tielo + PLACED ( 290000 10000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 310000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 127000 ) E ;
    - start + NET start + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 129000 ) E ;
    - held + NET held + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 0 131000 ) E ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( u_alpha.u_sram.u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - clk_loose ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_leaf_0_clk A ) ( u_alpha.u_gate.u_cell CLK ) ( spare_00_flop0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( u_alpha.count\[0\]$_DFF_PP0_ CLK ) ( u_alpha.count\[1\]$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - gated ( u_alpha.u_gate.u_cell GCLK ) ( u_beta.held\[0\]$_DFFE_PP_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - start ( PIN start ) ( input3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - start_buffered ( input3 X ) ( u_alpha.u_gate.u_cell GATE ) ( _100_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - count0 ( u_alpha.count\[0\]$_DFF_PP0_ Q ) ( _100_ B ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - count0_far ( rebuffer1 X ) ( u_alpha.u_sram.u_macro A_MEN ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - next0 ( _100_ Y ) ( hold2 A ) ( _101_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - next0_held ( hold2 X ) ( u_alpha.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - next1 ( _101_ Y ) ( u_alpha.count\[1\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - count1 ( u_alpha.count\[1\]$_DFF_PP0_ Q ) ( u_alpha.u_sram.u_macro A_WEN ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - stored ( u_alpha.u_sram.u_macro A_DOUT[0] ) ( u_beta.held\[0\]$_DFFE_PP_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - low ( u_beta.tie_low L_LO ) ( u_alpha.u_gate.u_cell SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - held ( u_beta.held\[0\]$_DFFE_PP_ Q ) ( PIN held ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - spare_00_low0 ( spare_00_tielo0 L_LO ) ( spare_00_flop0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
END NETS
END DESIGN
