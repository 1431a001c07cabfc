VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_0 CoreSite 480 7560 N DO 4164 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 480 1488660 FS DO 4164 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0 emap_bank + FIXED ( 60000 880000 ) N ;
    - u_bank1 emap_bank + FIXED ( 1027680 880000 ) N ;
    - u_bank2 emap_bank + FIXED ( 60000 10000 ) FS ;
    - u_bank3 emap_bank + FIXED ( 1027680 10000 ) FS ;
    - u_router.a_q sg13g2_dfrbpq_1 + PLACED ( 500000 700000 ) N ;
    - _0201_ sg13g2_nand2_1 + PLACED ( 1500000 700000 ) N ;
END COMPONENTS
END DESIGN
