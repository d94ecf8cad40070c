VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 40000 ) ;
COMPONENTS 5 ;
    - u_block_0 block + FIXED ( 5000 5000 ) N ;
    - u_block_1 block + FIXED ( 75000 5000 ) N ;
    - _7_ NAND2x1_ASAP7_75t_R + PLACED ( 70000 1080 ) N ;
    - spine_clock_pad_1 BUFx2_ASAP7_75t_R + PLACED ( 71000 1080 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 72000 1080 ) N ;
END COMPONENTS
END DESIGN
