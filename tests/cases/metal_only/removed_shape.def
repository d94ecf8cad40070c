VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_only ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1000 7000 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 7270 FS DO 330 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
VIAS 2 ;
    - via4_5_216_96_2_1 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 0 7 0 0  + ROWCOL 2 1  ;
    - VIA23 + RECT M2 ( -27 -9 ) ( 27 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -27 ) ( 9 27 ) ;
END VIAS
COMPONENTS 6 ;
    - u_ram_west fakeram_small + FIXED ( 2000 2000 ) FN ;
    - u_ram_east fakeram_small + FIXED ( 11000 2000 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9000 7000 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 9540 7000 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 7000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8000 7000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -108 -4000 ) ( 108 4000 )
        + FIXED ( 4000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -108 -4000 ) ( 108 4000 )
        + FIXED ( 6000 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 7200 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 7200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 4000 2432 ) via4_5_216_96_2_1
      NEW M4 0 + SHAPE STRIPE ( 13000 2432 ) via4_5_216_96_2_1
      NEW M5 216 + SHAPE STRIPE ( 4000 1000 ) ( 4000 9000 )
      NEW M5 216 + SHAPE STRIPE ( 13000 1000 ) ( 13000 9000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 7000 ) ( 19000 7000 )
      NEW M4 96 + SHAPE STRIPE ( 3748 2432 ) ( 4252 2432 )
      NEW M4 96 + SHAPE STRIPE ( 12748 2432 ) ( 13252 2432 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 6000 3200 ) via4_5_216_96_2_1
      NEW M4 0 + SHAPE STRIPE ( 15000 3200 ) via4_5_216_96_2_1
      NEW M5 216 + SHAPE STRIPE ( 6000 1000 ) ( 6000 9000 )
      NEW M5 216 + SHAPE STRIPE ( 15000 1000 ) ( 15000 9000 )
      + RECT M4 ( 5748 3152 ) ( 6252 3248 )
      + RECT M4 ( 14748 3152 ) ( 15252 3248 ) ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_buf_0 A ) + USE SIGNAL
      + ROUTED M4 ( 12 7200 ) ( 9100 7200 ) ;
    - mid ( u_buf_0 Y ) ( u_buf_1 A ) + USE SIGNAL
      + ROUTED M2 ( 9300 7400 ) VIA23
      NEW M2 ( 9700 7400 ) ( 9300 * )
      NEW M3 ( 9300 7100 ) ( * 7400 )
      NEW M2 ( 9300 7100 ) VIA23
      NEW M2 ( 9300 7100 ) ( 9200 7100 ) ;
    - data_out ( u_buf_1 Y ) ( PIN data_out ) + USE SIGNAL
      + ROUTED M4 ( 9800 7200 ) ( 19988 7200 ) ;
END NETS
END DESIGN
