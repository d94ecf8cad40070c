VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 140000 ) ;
VIAS 1 ;
    - via8_9_1600_480 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 49 39 20  + ROWCOL 4 14  ;
END VIAS
COMPONENTS 4 ;
    - u_pll npu_pll + FIXED ( 100000 50000 ) N ;
    - u_pll_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 80000 67920 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 93500 60000 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 160000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -60000 ) ( 800 60000 )
        + FIXED ( 121600 70000 ) N ;
    - VDD_PLL + NET VDD_PLL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -60000 ) ( 800 60000 )
        + FIXED ( 120000 70000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 94000 44000 ) ( 154000 92000 ) ;
END BLOCKAGES
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 121600 10000 ) ( 121600 130000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 10000 30000 ) ( 190000 30000 ) ;
    - VDD_PLL ( PIN VDD_PLL ) ( * VDD_PLL ) + USE POWER
      + ROUTED M8 0 + SHAPE STRIPE ( 120000 52880 ) via8_9_1600_480
      NEW M8 0 + SHAPE STRIPE ( 120000 70160 ) via8_9_1600_480
      NEW M9 1600 + SHAPE STRIPE ( 120000 10000 ) ( 120000 130000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 0 + SHAPE STRIPE ( 130000 57200 ) via8_9_1600_480
      NEW M9 1600 + SHAPE STRIPE ( 130000 10000 ) ( 130000 130000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk_pll ( u_pll clk_out ) ( u_pll_clock_buffer A ) + USE CLOCK
      + ROUTED M4 ( 80200 68012 ) ( 100120 68012 ) ;
    - spine_signal ( u_pll_clock_buffer Y ) + USE SIGNAL
      + ROUTED M5 ( 98000 40000 ) ( 98000 100000 )
      NEW M4 ( 98000 40000 ) VIA45
      NEW M4 ( 80300 40000 ) ( 98000 40000 ) ;
END NETS
END DESIGN
