VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - spare_tie_grid_1 TIELOx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - spare_grid_1_0 INVx2_ASAP7_75t_R + FIXED ( 1242 1080 ) N ;
    - spare_grid_1_1 NAND2x1_ASAP7_75t_R + FIXED ( 2160 1350 ) FS ;
    - spare_grid_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2808 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - spare_net_grid_1 ( spare_tie_grid_1 L ) ( spare_grid_1_0 A ) ( spare_grid_1_1 A ) ( spare_grid_1_1 B )
      ( spare_grid_1_2 D ) ( spare_grid_1_2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
