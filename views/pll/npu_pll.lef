VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO npu_pll
  CLASS BLOCK ;
  FOREIGN npu_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 48.000 BY 36.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.640 0.240 26.664 ;
    END
  END ref_clk
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.680 0.240 25.704 ;
    END
  END rst
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.880 0.240 20.904 ;
    END
  END enable
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.720 0.240 24.744 ;
    END
  END ref_div[3]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.760 0.240 23.784 ;
    END
  END ref_div[2]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.800 0.240 22.824 ;
    END
  END ref_div[1]
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.840 0.240 21.864 ;
    END
  END ref_div[0]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.080 0.240 16.104 ;
    END
  END fb_div[7]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.120 0.240 15.144 ;
    END
  END fb_div[6]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.160 0.240 14.184 ;
    END
  END fb_div[5]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.200 0.240 13.224 ;
    END
  END fb_div[4]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.240 0.240 12.264 ;
    END
  END fb_div[3]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.280 0.240 11.304 ;
    END
  END fb_div[2]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.320 0.240 10.344 ;
    END
  END fb_div[1]
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.360 0.240 9.384 ;
    END
  END fb_div[0]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.000 0.240 18.024 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.920 0.240 19.944 ;
    END
  END lock
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.240 2.640 47.760 3.120 ;
        RECT 0.240 11.280 47.760 11.760 ;
        RECT 0.240 19.920 47.760 20.400 ;
        RECT 0.240 28.560 47.760 29.040 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.240 6.960 47.760 7.440 ;
        RECT 0.240 15.600 47.760 16.080 ;
        RECT 0.240 24.240 47.760 24.720 ;
        RECT 0.240 32.880 47.760 33.360 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 48.000 36.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 48.000 36.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 48.000 36.000 ;
    LAYER M4 ;
      RECT 0.288 0.000 48.000 36.000 ;
      RECT 0.000 0.000 0.288 9.288 ;
      RECT 0.000 9.456 0.288 10.248 ;
      RECT 0.000 10.416 0.288 11.208 ;
      RECT 0.000 11.376 0.288 12.168 ;
      RECT 0.000 12.336 0.288 13.128 ;
      RECT 0.000 13.296 0.288 14.088 ;
      RECT 0.000 14.256 0.288 15.048 ;
      RECT 0.000 15.216 0.288 16.008 ;
      RECT 0.000 16.176 0.288 17.928 ;
      RECT 0.000 18.096 0.288 19.848 ;
      RECT 0.000 20.016 0.288 20.808 ;
      RECT 0.000 20.976 0.288 21.768 ;
      RECT 0.000 21.936 0.288 22.728 ;
      RECT 0.000 22.896 0.288 23.688 ;
      RECT 0.000 23.856 0.288 24.648 ;
      RECT 0.000 24.816 0.288 25.608 ;
      RECT 0.000 25.776 0.288 26.568 ;
      RECT 0.000 26.736 0.288 36.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 48.000 36.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 48.000 36.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 48.000 36.000 ;
  END
END npu_pll

END LIBRARY
