VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 261120 569088 ) ;
ROW ROW_0 asap7sc7p5t 100224 2160 N DO 896 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 100224 566658 FS DO 896 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tile0 cfg_tile + FIXED ( 2304 2304 ) N ;
    - u_tile1 cfg_tile + FIXED ( 2304 143424 ) N ;
    - u_tile2 cfg_tile + FIXED ( 2304 284544 ) N ;
    - u_tile3 cfg_tile + FIXED ( 2304 425664 ) N ;
    - u_tile4 cfg_tile + FIXED ( 153648 2304 ) FN ;
    - u_tile5 cfg_tile + FIXED ( 165648 143424 ) FN ;
    - u_tile6 cfg_tile + FIXED ( 153648 284544 ) FN ;
    - u_tile7 cfg_tile + FIXED ( 153648 425664 ) FN ;
END COMPONENTS
END DESIGN
