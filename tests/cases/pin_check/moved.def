# The pin check's self test: clk moved by 0.96 um, pk_data[3] on Metal2, one VDD strap moved, cfg_ack missing, scan_out not in the set.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -100000 ) ( 2500 100000 )
        + LAYER TopMetal1 ( 48500 -100000 ) ( 53500 100000 )
        + FIXED ( 12500 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50880 199640 ) N ;
    - in_q[0] + NET in_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20100 360 ) S ;
    - pk_data[3] + NET pk_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 70100 199640 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 100100 ) E ;
END PINS
END DESIGN
