VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 666468 226260 ) ;
COMPONENTS 9 ;
    - u_slice_0 wdec_slice + FIXED ( 2160 5130 ) N ;
    - u_slice_1 wdec_slice + FIXED ( 170208 5130 ) N ;
    - u_slice_2 wdec_slice + FIXED ( 338256 5130 ) N ;
    - u_slice_3 wdec_slice + FIXED ( 506304 5130 ) N ;
    - u_slice_4 wdec_slice + FIXED ( 2160 141750 ) FS ;
    - u_slice_5 wdec_slice + FIXED ( 200000 141750 ) N ;
    - u_slice_6 wdec_slice + FIXED ( 338256 141750 ) FS ;
    - u_slice_7 wdec_slice + FIXED ( 506304 141750 ) FS ;
    - u_pll npu_pll + FIXED ( 610308 95040 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 604308 89040 ) ( 664308 137040 ) ;
END BLOCKAGES
END DESIGN
