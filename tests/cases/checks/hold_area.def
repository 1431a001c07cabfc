VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emap_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_pipe.a_q sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_pipe.b_q sg13g2_dfrbpq_1 + PLACED ( 12000 0 ) N ;
    - _0101_ sg13g2_nand2_1 + PLACED ( 24000 0 ) N ;
    - _0102_ sg13g2_inv_1 + PLACED ( 26000 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 3780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 6000 3780 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 30000 0 ) N ;
    - FILLER_0_2 sg13g2_decap_4 + PLACED ( 32000 0 ) N ;
END COMPONENTS
END DESIGN
