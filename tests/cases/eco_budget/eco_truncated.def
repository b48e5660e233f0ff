VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 120 ;
    - g0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - g1 sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - g2 sg13g2_buf_1 + PLACED ( 19200 0 ) N ;
    - g3 sg13g2_a21oi_1 + PLACED ( 28800 0 ) N ;
    - g4 sg13g2_dfrbpq_1 + PLACED ( 38400 0 ) N ;
    - g5 sg13g2_o21ai_1 + PLACED ( 48000 0 ) N ;
    - g6 sg13g2_nand2_1 + PLACED ( 57600 0 ) N ;
    - g7 sg13g2_inv_1 + PLACED ( 67200 0 ) N ;
    - g8 sg13g2_buf_1 + PLACED ( 76800 0 ) N ;
    - g9 sg13g2_a21oi_1 + PLACED ( 86400 0 ) N ;
    - g10 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
    - g11 sg13g2_o21ai_1 + PLACED ( 9600 3780 ) N ;
    - g12 sg13g2_nand2_1 + PLACED ( 19200 3780 ) N ;
    - g13 sg13g2_inv_1 + PLACED ( 28800 3780 ) N ;
    - g14 sg13g2_buf_1 + PLACED ( 38400 3780 ) N ;
    - g15 sg13g2_a21oi_1 + PLACED ( 48000 3780 ) N ;
    - g16 sg13g2_dfrbpq_1 + PLACED ( 57600 3780 ) N ;
    - g17 sg13g2_o21ai_1 + PLACED ( 67200 3780 ) N ;
    - g18 sg13g2_nand2_1 + PLACED ( 76800 3780 ) N ;
    - g19 sg13g2_inv_1 + PLACED ( 86400 3780 ) N ;
    - g20 sg13g2_buf_1 + PLACED ( 0 7560 ) N ;
    - g21 sg13g2_a21oi_1 + PLACED ( 9600 7560 ) N ;
    - g22 sg13g2_dfrbpq_1 + PLACED ( 19200 7560 ) N ;
    - g23 sg13g2_o21ai_1 + PLACED ( 28800 7560 ) N ;
    - g24 sg13g2_nand2_1 + PLACED ( 38400 7560 ) N ;
    - g25 sg13g2_inv_1 + PLACED ( 48000 7560 ) N ;
    - g26 sg13g2_buf_1 + PLACED ( 57600 7560 ) N ;
    - g27 sg13g2_a21oi_1 + PLACED ( 67200 7560 ) N ;
    - g28 sg13g2_dfrbpq_1 + PLACED ( 76800 7560 ) N ;
    - g29 sg13g2_o21ai_1 + PLACED ( 86400 7560 ) N ;
    - g30 sg13g2_nand2_1 + PLACED ( 0 11340 ) N ;
    - g31 sg13g2_inv_1 + PLACED ( 9600 11340 ) N ;
    - g32 sg13g2_buf_1 + PLACED ( 19200 11340 ) N ;
