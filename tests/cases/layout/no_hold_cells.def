# ============================================================================
# no_hold_cells.def : placed layout whose repair added no hold cell
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_slave.hold_q SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - hold_output BUFx2_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 1080 ) N ;
    - run_en + NET run_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 540 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 1620 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 5340 540 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 5340 1620 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_slave.hold_q CLK ) ;
    - run_en ( PIN run_en ) ( input1 A ) ;
    - run_en_buffered ( input1 Y ) ( u_slave.hold_q D ) ;
    - scan_en ( PIN scan_en ) ( u_slave.hold_q SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slave.hold_q SI ) ;
    - hold_q ( u_slave.hold_q QN ) ( hold_output A ) ;
    - scan_out[0] ( hold_output Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
