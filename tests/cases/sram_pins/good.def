VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_ram fakeram_small + FIXED ( 2000 2000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 4000 2432 ) ( 4216 2432 )
      NEW M5 216 + SHAPE STRIPE ( 4108 0 ) ( 4108 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M4 96 + SHAPE STRIPE ( 6000 3200 ) ( 6216 3200 )
      NEW M5 216 + SHAPE STRIPE ( 6108 0 ) ( 6108 10000 ) ;
END SPECIALNETS
END DESIGN
