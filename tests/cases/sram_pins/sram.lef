VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_small
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.000 BY 4.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.384 7.952 0.480 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.048 1.152 7.952 1.248 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 8.000 4.000 ;
  END
END fakeram_small

END LIBRARY
