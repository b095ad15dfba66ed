VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - _3_ INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 0 ) N ;
    - output1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4000 0 ) N ;
    - u_ctrl.run$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
