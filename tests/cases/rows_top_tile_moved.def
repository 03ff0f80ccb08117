VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 498240 265728 ) ;
ROW ROW_0 asap7sc7p5t 2268 88830 N DO 9142 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2268 164430 FS DO 9142 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tile0 cfg_tile + FIXED ( 2304 2304 ) FS ;
    - u_tile1 cfg_tile + FIXED ( 126144 2304 ) FS ;
    - u_tile2 cfg_tile + FIXED ( 249984 2304 ) FS ;
    - u_tile3 cfg_tile + FIXED ( 373824 2304 ) FS ;
    - u_tile4 cfg_tile + FIXED ( 2304 169920 ) N ;
    - u_tile5 cfg_tile + FIXED ( 126144 181920 ) N ;
    - u_tile6 cfg_tile + FIXED ( 249984 169920 ) N ;
    - u_tile7 cfg_tile + FIXED ( 373824 169920 ) N ;
END COMPONENTS
END DESIGN
