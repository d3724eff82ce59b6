VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - u_passthru.west_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - mystery1 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - hold3 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - pt_in_0 + NET pt_in_0 + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 7 ;
    - pt_in_0 ( PIN pt_in_0 ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( hold2 A ) ( mystery1 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( u_passthru.west_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_passthru.west_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - net4 ( mystery1 Y ) ( hold3 A ) + USE SIGNAL ;
    - net5 ( hold3 Y ) ( u_passthru.west_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
