VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 861120 1708560 ) ;
COMPONENTS 6 ;
    - u_lane0.u_mem_b.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 38340 0 ) N ;
    - u_lane0.u_mem_a.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 38340 495400 ) N ;
    - u_accumulator.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 38340 614180 ) FS ;
    - u_accumulator.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 38340 941440 ) N ;
    - u_lane1.u_mem_b.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 38340 1132780 ) FS ;
    - u_lane1.u_mem_a.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 38340 1589780 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
      + PLACED ( 400000 1707840 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -820 0 ) ( 820 1640 )
      + PLACED ( 10000 1706920 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
      + PLACED ( 10000 1707840 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
