VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN newent_flc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 22 ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 10080 15120 ) N ;
    - u_tap.u_revision.g_bit\[1\].g_high.u_tie sg13g2_tiehi + FIXED ( 10080 18900 ) FS ;
    - spare_revision_1 sg13g2_tielo + FIXED ( 12000 18900 ) FS ;
    - spare_0_0_tielo_0 sg13g2_tielo + FIXED ( 20160 30240 ) N ;
    - spare_0_0_nand2_0 sg13g2_nand2_1 + FIXED ( 22080 30240 ) N ;
    - spare_0_0_nand2_1 sg13g2_nand2_1 + FIXED ( 24000 30240 ) N ;
    - spare_0_0_nor2_0 sg13g2_nor2_1 + FIXED ( 25920 30240 ) N ;
    - spare_0_0_nor2_1 sg13g2_nor2_1 + FIXED ( 27840 30240 ) N ;
    - spare_0_0_tielo_1 sg13g2_tielo + FIXED ( 29760 30240 ) N ;
    - spare_0_0_inv_0 sg13g2_inv_2 + FIXED ( 31680 30240 ) N ;
    - spare_0_0_inv_1 sg13g2_buf_4 + FIXED ( 33600 30240 ) N ;
    - spare_0_0_a21oi_0 sg13g2_a21oi_1 + FIXED ( 37440 30240 ) N ;
    - spare_0_0_o21ai_0 sg13g2_o21ai_1 + FIXED ( 39840 30240 ) N ;
    - spare_0_0_mux2_0 sg13g2_mux2_1 + FIXED ( 42240 30240 ) N ;
    - spare_0_0_tielo_2 sg13g2_tielo + FIXED ( 20160 34020 ) FS ;
    - spare_0_0_xor2_0 sg13g2_xor2_1 + FIXED ( 22080 34020 ) FS ;
    - spare_0_0_buf_0 sg13g2_buf_4 + FIXED ( 25920 34020 ) FS ;
    - spare_0_0_tielo_3 sg13g2_tielo + FIXED ( 29760 34020 ) FS ;
    - spare_0_0_sdfrbpq_0 sg13g2_sdfrbpq_1 + FIXED ( 31680 34020 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 50400 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 60480 15120 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 60960 15120 ) N ;
END COMPONENTS
END DESIGN
