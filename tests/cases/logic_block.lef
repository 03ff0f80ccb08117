VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO LOGIC_BLOCK
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 5.4 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END LOGIC_BLOCK

END LIBRARY
