# ECO side with the spare inverter's input taken off its tie, but not listed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_census ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - spare_tie_grid_1 TIELOx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - spare_grid_1_0 INVx1_ASAP7_75t_R + FIXED ( 1242 1080 ) N ;
    - spare_grid_1_1 NAND2x1_ASAP7_75t_R + FIXED ( 1404 1080 ) N ;
    - spare_grid_1_2 DFFHQNx1_ASAP7_75t_R + FIXED ( 1728 1080 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3402 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( _100_ A ) ( spare_grid_1_1 A ) ( spare_grid_1_1 B ) ( spare_grid_1_0 A ) + USE SIGNAL ;
    - y ( _100_ Y ) ( PIN y ) + USE SIGNAL ;
    - z ( spare_grid_1_1 Y ) ( PIN z ) + USE SIGNAL ;
    - spare_net_grid_1 ( spare_tie_grid_1 L ) ( spare_grid_1_2 D ) ( spare_grid_1_2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
