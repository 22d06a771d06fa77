VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN newent_flc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 10080 15120 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20160 15120 ) N ;
    - spare_buffer_0 sg13g2_buf_2 + PLACED ( 30240 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 40320 15120 ) N ;
END COMPONENTS
END DESIGN
