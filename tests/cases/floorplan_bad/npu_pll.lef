VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO npu_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 48.000 BY 36.000 ;
END npu_pll
END LIBRARY
