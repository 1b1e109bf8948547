VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO retrack
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 60 ;
END retrack

MACRO sram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 33.4 ;
END sram

MACRO sram_large
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 74.4 ;
END sram_large

END LIBRARY
