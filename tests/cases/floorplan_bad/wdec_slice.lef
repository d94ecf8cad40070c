VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO wdec_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 158.004 BY 79.380 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 78.996 78.980 79.020 79.380 ;
    END
  END clk
  PIN wt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.004 0.000 80.028 0.400 ;
    END
  END wt_valid
END wdec_slice
END LIBRARY
