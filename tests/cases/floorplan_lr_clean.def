# Written by make_floorplan_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1528800 ) ( 2038400 1528800 ) ( 2038400 764400 ) ( 3057600 764400 ) ( 3057600 0 ) ;
ROW row0 CoreSite 10080 11340 N DO 5376 BY 1 STEP 480 0 ;
ROW row1 CoreSite 10080 15120 FS DO 5376 BY 1 STEP 480 0 ;
ROW row2 CoreSite 10080 18900 N DO 5376 BY 1 STEP 480 0 ;
ROW row3 CoreSite 10080 22680 FS DO 5376 BY 1 STEP 480 0 ;
ROW row4 CoreSite 10080 26460 N DO 5376 BY 1 STEP 480 0 ;
TRACKS Y 0 DO 3640 STEP 420 LAYER Metal5 ;
COMPONENTS 19 ;
- store_lower0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 130000 ) FS ;
- store_upper0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 360000 ) N ;
- store_lower1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 820000 130000 ) FS ;
- store_upper1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 820000 360000 ) N ;
- store_lower2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1630000 130000 ) FS ;
- store_upper2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1630000 360000 ) N ;
- buffer0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1100000 ) N ;
- buffer1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 820000 1100000 ) N ;
- scan_ff0 sg13g2_sdfrbp_1 + PLACED ( 100000 11340 ) N ;
- scan_ff1 sg13g2_sdfrbp_1 + PLACED ( 140000 11340 ) N ;
- scan_ff2 sg13g2_sdfrbp_1 + PLACED ( 180000 11340 ) N ;
- scan_ff3 sg13g2_sdfrbp_1 + PLACED ( 220000 11340 ) N ;
- scan_ff4 sg13g2_sdfrbp_1 + PLACED ( 260000 11340 ) N ;
- scan_ff5 sg13g2_sdfrbp_1 + PLACED ( 300000 11340 ) N ;
- scan_ff6 sg13g2_sdfrbp_1 + PLACED ( 340000 11340 ) N ;
- scan_ff7 sg13g2_sdfrbp_1 + PLACED ( 380000 11340 ) N ;
- scan_ff8 sg13g2_sdfrbp_1 + PLACED ( 420000 11340 ) N ;
- clock_buffer sg13g2_buf_4 + PLACED ( 600000 11340 ) N ;
- scan_buffer sg13g2_buf_1 + PLACED ( 640000 11340 ) N ;
END COMPONENTS
PINS 27 ;
- fft_data[0] + NET fft_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 2037900 800000 ) N ;
- fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 2070000 763900 ) N ;
- cube_data[0] + NET cube_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 900000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 100000 500 ) N ;
- axi_aclk + NET axi_aclk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 101920 500 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 103840 500 ) N ;
- axi_aresetn + NET axi_aresetn + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 105760 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 107680 500 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 109600 500 ) N ;
- trim_valid + NET trim_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 111520 500 ) N ;
- axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 113440 500 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 115360 500 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 117280 500 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 119200 500 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 121120 500 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 123040 500 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 124960 500 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 126880 500 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 128800 500 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 130720 500 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 132640 500 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 134560 500 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 136480 500 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 138400 500 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 140320 500 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 142240 500 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 144160 500 ) N ;
END PINS
BLOCKAGES 7 ;
- PLACEMENT RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
- LAYER Metal1 RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
- LAYER Metal2 RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
- LAYER Metal3 RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
- LAYER Metal4 RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
- LAYER Metal5 RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
- LAYER TopMetal1 RECT ( 2037500 763500 ) ( 3057600 1528800 ) ;
END BLOCKAGES
NETS 30 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- clk_tree ( clock_buffer X ) ( scan_ff0 CLK ) ( scan_ff1 CLK ) ( scan_ff2 CLK ) ( scan_ff3 CLK ) ( scan_ff4 CLK ) ( scan_ff5 CLK ) ( scan_ff6 CLK ) ( scan_ff8 CLK ) ;
- axi_aclk ( PIN axi_aclk ) ( scan_ff7 CLK ) ;
- scan_en ( PIN scan_en ) ( scan_ff0 SCE ) ( scan_ff1 SCE ) ( scan_ff2 SCE ) ( scan_ff3 SCE ) ( scan_ff4 SCE ) ( scan_ff5 SCE ) ( scan_ff6 SCE ) ( scan_ff7 SCE ) ( scan_ff8 SCE ) ;
- rst_n ( PIN rst_n ) ( scan_ff0 RESET_B ) ( scan_ff1 RESET_B ) ( scan_ff2 RESET_B ) ( scan_ff3 RESET_B ) ( scan_ff4 RESET_B ) ( scan_ff5 RESET_B ) ( scan_ff6 RESET_B ) ( scan_ff7 RESET_B ) ( scan_ff8 RESET_B ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_ff0 SCD ) ;
- scan_in[1] ( PIN scan_in[1] ) ( scan_ff1 SCD ) ;
- scan_in[2] ( PIN scan_in[2] ) ( scan_ff2 SCD ) ;
- scan_in[3] ( PIN scan_in[3] ) ( scan_buffer A ) ;
- scan_in_buffered ( scan_buffer X ) ( scan_ff3 SCD ) ;
- scan_in[4] ( PIN scan_in[4] ) ( scan_ff4 SCD ) ;
- scan_in[5] ( PIN scan_in[5] ) ( scan_ff5 SCD ) ;
- scan_in[6] ( PIN scan_in[6] ) ( scan_ff6 SCD ) ;
- scan_in[7] ( PIN scan_in[7] ) ( scan_ff7 SCD ) ;
- chain0_link ( scan_ff0 Q ) ( scan_ff8 SCD ) ( scan_ff1 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_ff8 Q ) ;
- scan_out[1] ( PIN scan_out[1] ) ( scan_ff1 Q ) ;
- scan_out[2] ( PIN scan_out[2] ) ( scan_ff2 Q ) ;
- scan_out[3] ( PIN scan_out[3] ) ( scan_ff3 Q ) ;
- scan_out[4] ( PIN scan_out[4] ) ( scan_ff4 Q ) ;
- scan_out[5] ( PIN scan_out[5] ) ( scan_ff5 Q ) ;
- scan_out[6] ( PIN scan_out[6] ) ( scan_ff6 Q ) ;
- scan_out[7] ( PIN scan_out[7] ) ( scan_ff7 Q ) ;
- fft_data[0] ( PIN fft_data[0] ) ;
- fft_valid ( PIN fft_valid ) ;
- cube_data[0] ( PIN cube_data[0] ) ;
- axi_aresetn ( PIN axi_aresetn ) ;
- test_mode ( PIN test_mode ) ;
- trim_valid ( PIN trim_valid ) ;
- axi_awvalid ( PIN axi_awvalid ) ;
END NETS
END DESIGN
