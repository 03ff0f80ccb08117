VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cfg_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 121.824 BY 81.216 ;
  SYMMETRY X Y ;
END cfg_tile

END LIBRARY
