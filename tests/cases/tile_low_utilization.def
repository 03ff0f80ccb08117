VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
