VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - data_0 fakeregfile_64x64 + FIXED ( 10000 0 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - lone_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - filler_nand NAND2xp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 20000 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( plain_flop CLK ) ( lone_scan_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
