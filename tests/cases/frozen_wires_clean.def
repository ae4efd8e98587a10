VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glazing_ddm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - g1 sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - g2 sg13g2_nand2_1 + PLACED ( 5760 3780 ) N ;
    - spare_00_mux0 sg13g2_mux2_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 4 ;
    - a ( g1 Y ) ( g2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 4200 ) ( 6240 * ) Via1_XY
      NEW Metal1 ( 6240 4200 ) Via1_XY ;
    - b ( g2 Y ) ( spare_00_mux0 A0 ) + USE SIGNAL
      + ROUTED Metal2 ( 6720 4200 ) ( 10080 * ) ;
    - c ( g2 B ) ( spare_00_mux0 S ) + USE SIGNAL
      + ROUTED Metal3 ( 6240 4620 ) ( 10080 * ) Via2_XY ;
    - eco_net_1 ( spare_00_mux0 X ) + USE SIGNAL
      + ROUTED Metal2 ( 10560 4200 ) ( * 8000 ) ;
END NETS
END DESIGN
