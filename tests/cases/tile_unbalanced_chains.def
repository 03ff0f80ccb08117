VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 700 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 800 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain0_link ( u_flop0 QN ) ( u_flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_flop2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
