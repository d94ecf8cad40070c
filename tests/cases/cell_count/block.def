VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 18 ;
    - _1_ NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - count_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - count_reg\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - gate_latch DHLx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11000 1080 ) N ;
    - clkload0 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 13000 1080 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14000 1080 ) N ;
    - remap5 NAND2x1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 1080 ) N ;
    - scan_out_0_gate NAND2x1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
    - tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 17000 1080 ) N ;
    - u_ram ram_16x8 + FIXED ( 30000 10000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 18000 1080 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 20000 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
