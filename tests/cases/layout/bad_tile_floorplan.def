# ============================================================================
# bad_tile_floorplan.def : tile layout that breaks the floorplan targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - u_ctrl/run_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_ctrl/sync_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 120 )
        + PLACED ( 5400 10680 ) N ;
    - run_en + NET run_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 5400 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 0 ) ( 32 120 )
        + PLACED ( 2700 10680 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 120 )
        + PLACED ( 8100 10680 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 120 )
        + PLACED ( 8640 10680 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 120 )
        + PLACED ( 9180 10680 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_ctrl/run_q_reg CLK ) ( u_ctrl/sync_q_reg CLK ) + USE CLOCK ;
    - run_en ( PIN run_en ) ( input1 A ) + USE SIGNAL ;
    - run_en_buffered ( input1 Y ) ( u_ctrl/run_q_reg D ) + USE SIGNAL ;
    - run_q ( u_ctrl/run_q_reg QN ) ( output1 A ) ( u_ctrl/sync_q_reg D ) + USE SIGNAL ;
    - out_valid ( output1 Y ) ( PIN out_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl/sync_q_reg SI ) + USE SIGNAL ;
END NETS
END DESIGN
