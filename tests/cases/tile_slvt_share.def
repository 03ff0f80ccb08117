VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
COMPONENTS 14 ;
    - u_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_inverter1 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_decap0 DECAPx10_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_decap1 DECAPx10_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
END COMPONENTS
END DESIGN
