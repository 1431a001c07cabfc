VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emap_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 907680 605640 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 1875 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 7560 FS DO 1875 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 3840 597240 N DO 1875 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_way0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 400000 ) N ;
    - u_pipe.a_q sg13g2_dfrbpq_1 + PLACED ( 3840 3780 ) N ;
    - u_pipe.b_q sg13g2_dfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - _0101_ sg13g2_nand2_1 + PLACED ( 40000 3780 ) N ;
END COMPONENTS
END DESIGN
