VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glazing_ddm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 14 ;
    - spare_00_flop0 sg13g2_sdfrbp_1 + PLACED ( 10080 11340 ) N ;
    - spare_00_flop1 sg13g2_sdfrbp_1 + PLACED ( 30240 11340 ) N ;
    - spare_00_nand0 sg13g2_nand2_1 + PLACED ( 50400 11340 ) N ;
    - spare_00_nor0 sg13g2_nor2_1 + PLACED ( 70560 11340 ) N ;
    - spare_00_inv0 sg13g2_inv_2 + PLACED ( 90720 11340 ) N ;
    - spare_00_mux0 sg13g2_mux2_1 + PLACED ( 110880 11340 ) N ;
    - spare_00_buf0 sg13g2_buf_2 + PLACED ( 131040 11340 ) N ;
    - spare_00_tielo0 sg13g2_tielo + PLACED ( 151200 11340 ) N ;
    - spare_00_tielo1 sg13g2_tielo + PLACED ( 171360 11340 ) N ;
    - spare_00_tiehi0 sg13g2_tiehi + PLACED ( 191520 11340 ) N ;
    - ff_a sg13g2_sdfrbpq_1 + PLACED ( 211680 11340 ) N ;
    - se_buffer sg13g2_buf_1 + PLACED ( 231840 11340 ) N ;
    - out0 sg13g2_buf_1 + PLACED ( 252000 11340 ) N ;
    - out1 sg13g2_buf_1 + PLACED ( 272160 11340 ) N ;
END COMPONENTS
END DESIGN
