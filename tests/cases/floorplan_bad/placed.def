# Floorplan check: a layout that breaks the targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 60480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_deskew.u_regfile fakeregfile_128x64 + FIXED ( 20000 2160 ) W ;
    - u_pass.west_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 30240 60400 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 10000 60400 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( 0 -12 ) ( 80 12 )
        + PLACED ( 0 20000 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -80 -12 ) ( 0 12 )
        + PLACED ( 60480 45000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_pass.west_reg CLK ) + USE SIGNAL ;
    - rx_clk0 ( PIN rx_clk0 ) + USE SIGNAL ;
    - pt_in[0] ( PIN pt_in[0] ) ( u_pass.west_reg D ) + USE SIGNAL ;
    - pt_out[0] ( PIN pt_out[0] ) ( u_pass.west_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
