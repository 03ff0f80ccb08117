VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8100 6480 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 8100 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 8100 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 8100 540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 8100 1080 )
      NEW M5 100 + SHAPE STRIPE ( 300 0 ) ( 300 6480 )
      NEW M5 100 + SHAPE STRIPE ( 3000 0 ) ( 3000 6480 )
      NEW M5 100 + SHAPE STRIPE ( 5700 0 ) ( 5700 6480 )
      NEW M6 288 + SHAPE STRIPE ( 0 657 ) ( 8100 657 )
      NEW M6 288 + SHAPE STRIPE ( 0 6057 ) ( 8100 6057 ) ;
    - VSS + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 8100 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 8100 810 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 8100 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 8100 810 )
      NEW M5 100 + SHAPE STRIPE ( 492 0 ) ( 492 6480 )
      NEW M5 100 + SHAPE STRIPE ( 3192 0 ) ( 3192 6480 )
      NEW M5 100 + SHAPE STRIPE ( 5892 0 ) ( 5892 6480 ) ;
END SPECIALNETS
END DESIGN
