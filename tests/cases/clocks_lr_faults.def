# Written by make_clock_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 260000 ) ;
ROW row0 CoreSite 4800 3780 N DO 200 BY 1 STEP 480 0 ;
ROW row1 CoreSite 4800 7560 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
- ff0 sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
- ff1 sg13g2_dfrbpq_1 + PLACED ( 19200 3780 ) N ;
- ff2 sg13g2_dfrbpq_1 + PLACED ( 33600 3780 ) N ;
- ff3 sg13g2_dfrbpq_1 + PLACED ( 48000 3780 ) N ;
- ff4 sg13g2_dfrbpq_1 + PLACED ( 62400 3780 ) N ;
- ff5 sg13g2_dfrbpq_1 + PLACED ( 76800 3780 ) N ;
- sram0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10000 60000 ) N ;
- tie0 sg13g2_tiehi + PLACED ( 4800 7560 ) FS ;
- tie1 sg13g2_tiehi + PLACED ( 9600 7560 ) FS ;
- delay0 sg13g2_dlygate4sd3_1 + PLACED ( 20000 7560 ) FS ;
- delay1 sg13g2_dlygate4sd3_1 + PLACED ( 26000 7560 ) FS ;
- delay2 sg13g2_dlygate4sd3_1 + PLACED ( 32000 7560 ) FS ;
- delay3 sg13g2_dlygate4sd3_1 + PLACED ( 38000 7560 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 30000 0 ) N ;
- axi_aclk + NET axi_aclk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 31920 0 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 33840 0 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 35760 0 ) N ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( ff0 CLK ) ( ff1 CLK ) ( ff2 CLK ) ( ff3 CLK ) ( sram0 A_CLK ) ;
- axi_aclk ( PIN axi_aclk ) ( delay0 A ) ;
- axi_delay1 ( delay0 X ) ( delay1 A ) ;
- axi_delay2 ( delay1 X ) ( delay2 A ) ;
- axi_delay3 ( delay2 X ) ( delay3 A ) ;
- axi_tree ( delay3 X ) ( ff4 CLK ) ( ff5 CLK ) ;
- tie_high ( tie0 L_HI ) ( ff0 RESET_B ) ( ff1 RESET_B ) ( ff2 RESET_B ) ( ff3 RESET_B ) ( ff4 RESET_B ) ( ff5 RESET_B ) ( ff1 D ) ( ff2 D ) ( ff4 D ) ;
- data_in ( PIN data_in ) ( ff0 D ) ;
- stage0 ( ff0 Q ) ( ff3 D ) ;
- stage1 ( ff3 Q ) ( ff5 D ) ;
- data_out ( PIN data_out ) ( ff5 Q ) ;
END NETS
END DESIGN
