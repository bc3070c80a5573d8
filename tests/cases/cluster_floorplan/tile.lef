VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO link_tile
  CLASS BLOCK ;
  SIZE 51.354 BY 180.63 ;
END link_tile

END LIBRARY
