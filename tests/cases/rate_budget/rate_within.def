VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 120 ;
    - g0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - g1 sg13g2_inv_2 + PLACED ( 9600 0 ) N ;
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
    - g33 sg13g2_a21oi_1 + PLACED ( 28800 11340 ) N ;
    - g34 sg13g2_dfrbpq_1 + PLACED ( 38400 11340 ) N ;
    - g35 sg13g2_o21ai_1 + PLACED ( 48000 11340 ) N ;
    - g36 sg13g2_nand2_1 + PLACED ( 57600 11340 ) N ;
    - g37 sg13g2_inv_1 + PLACED ( 67200 11340 ) N ;
    - g38 sg13g2_buf_1 + PLACED ( 76800 11340 ) N ;
    - g39 sg13g2_a21oi_1 + PLACED ( 86400 11340 ) N ;
    - g40 sg13g2_dfrbpq_1 + PLACED ( 0 15120 ) N ;
    - g41 sg13g2_o21ai_1 + PLACED ( 9600 15120 ) N ;
    - g42 sg13g2_nand2_1 + PLACED ( 19200 15120 ) N ;
    - g43 sg13g2_inv_1 + PLACED ( 28800 15120 ) N ;
    - g44 sg13g2_buf_1 + PLACED ( 38400 15120 ) N ;
    - g45 sg13g2_a21oi_1 + PLACED ( 48000 15120 ) N ;
    - g46 sg13g2_dfrbpq_1 + PLACED ( 57600 15120 ) N ;
    - g47 sg13g2_o21ai_1 + PLACED ( 67200 15120 ) N ;
    - g48 sg13g2_nand2_1 + PLACED ( 76800 15120 ) N ;
    - g49 sg13g2_inv_1 + PLACED ( 86400 15120 ) N ;
    - g50 sg13g2_buf_1 + PLACED ( 0 18900 ) N ;
    - g51 sg13g2_a21oi_1 + PLACED ( 9600 18900 ) N ;
    - g52 sg13g2_dfrbpq_1 + PLACED ( 19200 18900 ) N ;
    - g53 sg13g2_o21ai_1 + PLACED ( 28800 18900 ) N ;
    - g54 sg13g2_nand2_1 + PLACED ( 38400 18900 ) N ;
    - g55 sg13g2_inv_1 + PLACED ( 48000 18900 ) N ;
    - g56 sg13g2_buf_1 + PLACED ( 57600 18900 ) N ;
    - g57 sg13g2_a21oi_1 + PLACED ( 67200 18900 ) N ;
    - g58 sg13g2_dfrbpq_1 + PLACED ( 76800 18900 ) N ;
    - g59 sg13g2_o21ai_1 + PLACED ( 86400 18900 ) N ;
    - g60 sg13g2_nand2_1 + PLACED ( 0 22680 ) N ;
    - g61 sg13g2_inv_1 + PLACED ( 9600 22680 ) N ;
    - g62 sg13g2_buf_1 + PLACED ( 19200 22680 ) N ;
    - g63 sg13g2_a21oi_1 + PLACED ( 28800 22680 ) N ;
    - g64 sg13g2_dfrbpq_1 + PLACED ( 38400 22680 ) N ;
    - g65 sg13g2_o21ai_1 + PLACED ( 48000 22680 ) N ;
    - g66 sg13g2_nand2_1 + PLACED ( 57600 22680 ) N ;
    - g67 sg13g2_inv_1 + PLACED ( 67200 22680 ) N ;
    - g68 sg13g2_buf_1 + PLACED ( 76800 22680 ) N ;
    - g69 sg13g2_a21oi_1 + PLACED ( 86400 22680 ) N ;
    - g70 sg13g2_dfrbpq_1 + PLACED ( 0 26460 ) N ;
    - g71 sg13g2_o21ai_1 + PLACED ( 9600 26460 ) N ;
    - g72 sg13g2_nand2_1 + PLACED ( 19200 26460 ) N ;
    - g73 sg13g2_inv_1 + PLACED ( 28800 26460 ) N ;
    - g74 sg13g2_buf_1 + PLACED ( 38400 26460 ) N ;
    - g75 sg13g2_a21oi_1 + PLACED ( 48000 26460 ) N ;
    - g76 sg13g2_dfrbpq_1 + PLACED ( 57600 26460 ) N ;
    - g77 sg13g2_o21ai_1 + PLACED ( 67200 26460 ) N ;
    - g78 sg13g2_nand2_1 + PLACED ( 76800 26460 ) N ;
    - g79 sg13g2_inv_1 + PLACED ( 86400 26460 ) N ;
    - g80 sg13g2_buf_1 + PLACED ( 0 30240 ) N ;
    - g81 sg13g2_a21oi_1 + PLACED ( 9600 30240 ) N ;
    - g82 sg13g2_dfrbpq_1 + PLACED ( 19200 30240 ) N ;
    - g83 sg13g2_o21ai_1 + PLACED ( 28800 30240 ) N ;
    - g84 sg13g2_nand2_1 + PLACED ( 38400 30240 ) N ;
    - g85 sg13g2_inv_1 + PLACED ( 48000 30240 ) N ;
    - g86 sg13g2_buf_1 + PLACED ( 57600 30240 ) N ;
    - g87 sg13g2_a21oi_1 + PLACED ( 67200 30240 ) N ;
    - g88 sg13g2_dfrbpq_1 + PLACED ( 76800 30240 ) N ;
    - g89 sg13g2_o21ai_1 + PLACED ( 86400 30240 ) N ;
    - g90 sg13g2_nand2_1 + PLACED ( 0 34020 ) N ;
    - g91 sg13g2_inv_1 + PLACED ( 9600 34020 ) N ;
    - g92 sg13g2_buf_1 + PLACED ( 19200 34020 ) N ;
    - g93 sg13g2_a21oi_1 + PLACED ( 28800 34020 ) N ;
    - g94 sg13g2_dfrbpq_1 + PLACED ( 38400 34020 ) N ;
    - g95 sg13g2_o21ai_1 + PLACED ( 48000 34020 ) N ;
    - g96 sg13g2_nand2_1 + PLACED ( 57600 34020 ) N ;
    - g97 sg13g2_inv_1 + PLACED ( 67200 34020 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 76800 34020 ) N ;
    - u_select sg13g2_mux2_2 + PLACED ( 86400 34020 ) N ;
    - FILLER_0 sg13g2_decap_4 + PLACED ( 0 37800 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 9600 37800 ) N ;
    - FILLER_2 sg13g2_decap_4 + PLACED ( 19200 37800 ) N ;
    - FILLER_3 sg13g2_fill_2 + PLACED ( 28800 37800 ) N ;
    - FILLER_4 sg13g2_decap_4 + PLACED ( 38400 37800 ) N ;
    - FILLER_5 sg13g2_fill_2 + PLACED ( 48000 37800 ) N ;
    - FILLER_6 sg13g2_decap_4 + PLACED ( 57600 37800 ) N ;
    - FILLER_7 sg13g2_fill_2 + PLACED ( 67200 37800 ) N ;
    - FILLER_8 sg13g2_decap_4 + PLACED ( 76800 37800 ) N ;
    - FILLER_9 sg13g2_fill_2 + PLACED ( 86400 37800 ) N ;
    - FILLER_10 sg13g2_decap_4 + PLACED ( 0 41580 ) N ;
    - FILLER_11 sg13g2_fill_2 + PLACED ( 9600 41580 ) N ;
    - FILLER_12 sg13g2_decap_4 + PLACED ( 19200 41580 ) N ;
    - FILLER_13 sg13g2_fill_2 + PLACED ( 28800 41580 ) N ;
    - FILLER_14 sg13g2_decap_4 + PLACED ( 38400 41580 ) N ;
    - FILLER_15 sg13g2_fill_2 + PLACED ( 48000 41580 ) N ;
    - FILLER_16 sg13g2_decap_4 + PLACED ( 57600 41580 ) N ;
    - FILLER_17 sg13g2_fill_2 + PLACED ( 67200 41580 ) N ;
    - FILLER_18 sg13g2_decap_4 + PLACED ( 76800 41580 ) N ;
    - FILLER_19 sg13g2_fill_2 + PLACED ( 86400 41580 ) N ;
END COMPONENTS
END DESIGN
