VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wdec_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.000 9.600 10.024 10.000 ;
    END
  END clk
  PIN lnk_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.000 9.600 5.024 10.000 ;
    END
  END lnk_data[0]
  PIN lnk_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.000 9.600 8.024 10.000 ;
    END
  END lnk_ready
  PIN lnk_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.000 9.600 7.024 10.000 ;
    END
  END lnk_tag[0]
  PIN lnk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 9.600 6.024 10.000 ;
    END
  END lnk_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 10.000 ;
  END
END wdec_slice

END LIBRARY
