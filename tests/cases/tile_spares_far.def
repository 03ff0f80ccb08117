VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 21 ;
    - spare_g00_INVx2_0 INVx2_ASAP7_75t_L + FIXED ( 6000 9720 ) N ;
    - spare_g00_INVx2_1 INVx2_ASAP7_75t_L + FIXED ( 6216 9720 ) N ;
    - spare_g00_INVx2_2 INVx2_ASAP7_75t_L + FIXED ( 6432 9720 ) N ;
    - spare_g00_INVx2_3 INVx2_ASAP7_75t_L + FIXED ( 6648 9720 ) N ;
    - spare_g00_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 6864 9720 ) N ;
    - spare_g00_NAND2x1_1 NAND2x1_ASAP7_75t_L + FIXED ( 7188 9720 ) N ;
    - spare_g00_NOR2x1_0 NOR2x1_ASAP7_75t_L + FIXED ( 7512 9720 ) N ;
    - spare_g00_NOR2x1_1 NOR2x1_ASAP7_75t_L + FIXED ( 7836 9720 ) N ;
    - spare_g00_XOR2x2_0 XOR2x2_ASAP7_75t_L + FIXED ( 8160 9720 ) N ;
    - spare_g00_AOI21x1_0 AOI21x1_ASAP7_75t_L + FIXED ( 8754 9720 ) N ;
    - spare_g00_OAI21x1_0 OAI21x1_ASAP7_75t_L + FIXED ( 9186 9720 ) N ;
    - spare_g00_AOI22x1_0 AOI22x1_ASAP7_75t_L + FIXED ( 9618 9720 ) N ;
    - spare_g00_OAI22x1_0 OAI22x1_ASAP7_75t_L + FIXED ( 10158 9720 ) N ;
    - spare_g00_BUFx6f_0 BUFx6f_ASAP7_75t_L + FIXED ( 6000 9990 ) FS ;
    - spare_g00_SDFHx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 6540 9990 ) FS ;
    - spare_g00_SDFHx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 7890 9990 ) FS ;
    - spare_g00_TIELOx1_0 TIELOx1_ASAP7_75t_R + FIXED ( 9240 9990 ) FS ;
    - spare_g00_TIELOx1_1 TIELOx1_ASAP7_75t_R + FIXED ( 9402 9990 ) FS ;
    - spare_g00_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + FIXED ( 9564 9990 ) FS ;
    - u_logic LOGIC_BLOCK + PLACED ( 2000 16200 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 50000 9720 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 15000 ) N ;
END PINS
NETS 3 ;
    - spare_g00_TIELOx1_0_net ( spare_g00_TIELOx1_0 L )
      ( spare_g00_INVx2_0 A ) ( spare_g00_INVx2_1 A ) ( spare_g00_INVx2_2 A ) ( spare_g00_INVx2_3 A )
      ( spare_g00_NAND2x1_0 A ) ( spare_g00_NAND2x1_0 B ) ( spare_g00_NAND2x1_1 A ) ( spare_g00_NAND2x1_1 B )
      ( spare_g00_NOR2x1_0 A ) ( spare_g00_NOR2x1_0 B ) ( spare_g00_NOR2x1_1 A ) ( spare_g00_NOR2x1_1 B )
      ( spare_g00_XOR2x2_0 A ) ( spare_g00_XOR2x2_0 B ) ( spare_g00_AOI21x1_0 A1 ) ( spare_g00_AOI21x1_0 A2 ) + USE SIGNAL ;
    - spare_g00_TIELOx1_1_net ( spare_g00_TIELOx1_1 L )
      ( spare_g00_AOI21x1_0 B ) ( spare_g00_OAI21x1_0 A1 ) ( spare_g00_OAI21x1_0 A2 ) ( spare_g00_OAI21x1_0 B )
      ( spare_g00_AOI22x1_0 A1 ) ( spare_g00_AOI22x1_0 A2 ) ( spare_g00_AOI22x1_0 B1 ) ( spare_g00_AOI22x1_0 B2 )
      ( spare_g00_OAI22x1_0 A1 ) ( spare_g00_OAI22x1_0 A2 ) ( spare_g00_OAI22x1_0 B1 ) ( spare_g00_OAI22x1_0 B2 )
      ( spare_g00_BUFx6f_0 A ) ( spare_g00_SDFHx1_0 D ) ( spare_g00_SDFHx1_1 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_g00_SDFHx1_0 CLK ) ( spare_g00_SDFHx1_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
