VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO npu_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 48.000 BY 36.000 ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.000 0.240 18.024 ;
    END
  END clk_out
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.240 2.640 47.760 3.120 ;
        RECT 0.240 19.920 47.760 20.400 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.240 6.960 47.760 7.440 ;
    END
  END VSS
  OBS
    LAYER M5 ;
      RECT 0.500 0.000 48.000 36.000 ;
  END
END npu_pll

END LIBRARY
