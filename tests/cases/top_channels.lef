VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sf_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 78 BY 287 ;
END sf_bank

MACRO sf_remap
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 58 BY 58 ;
END sf_remap

END LIBRARY
