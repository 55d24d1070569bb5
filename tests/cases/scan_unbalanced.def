VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - chain0_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - chain0_b SDFHx1_ASAP7_75t_L + PLACED ( 3660 2160 ) FS ;
    - chain0_c SDFHx1_ASAP7_75t_L + PLACED ( 5160 2160 ) FS ;
    - chain1_a SDFHx1_ASAP7_75t_L + PLACED ( 6660 2160 ) FS ;
    - chain2_a SDFHx1_ASAP7_75t_L + PLACED ( 8160 2160 ) FS ;
    - chain3_a SDFHx1_ASAP7_75t_L + PLACED ( 9660 2160 ) FS ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 3000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 4000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 6000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 7000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 8000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 9000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 10000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 11000 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain0_c CLK ) ( chain1_a CLK ) ( chain2_a CLK ) ( chain3_a CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - chain0_a_q ( chain0_a QN ) ( chain0_b SI ) + USE SIGNAL ;
    - chain0_b_q ( chain0_b QN ) ( chain0_c SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_a QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_a QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_a QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
