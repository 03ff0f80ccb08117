VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 498240 253440 ) ;
COMPONENTS 8 ;
    - u_tile0 cfg_tile + FIXED ( 2304 2304 ) FS ;
    - u_tile1 cfg_tile + FIXED ( 126144 2304 ) FS ;
    - u_tile2 cfg_tile + FIXED ( 249984 2304 ) FS ;
    - u_tile3 cfg_tile + FIXED ( 373824 2304 ) FS ;
    - u_tile4 cfg_tile + FIXED ( 2304 169920 ) N ;
    - u_tile5 cfg_tile + FIXED ( 126144 169920 ) W ;
    - u_tile6 cfg_tile + FIXED ( 249984 169920 ) N ;
    - u_tile7 cfg_tile + FIXED ( 373824 169920 ) N ;
END COMPONENTS
END DESIGN
