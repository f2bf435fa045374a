VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lrn_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 89.856 BY 56.97 ;
END lrn_tile

END LIBRARY
