VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l1d_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 121.176 BY 106.92 ;
END l1d_bank

END LIBRARY
