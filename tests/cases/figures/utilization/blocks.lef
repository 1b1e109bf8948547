VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 60 ;
END part

MACRO bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30.4 ;
END bank

MACRO store
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 40 ;
END store

MACRO store_short
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 35.5 ;
END store_short

MACRO store_tall
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 90 ;
END store_tall

END LIBRARY
