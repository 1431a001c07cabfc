VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN emap_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 300000 ) ;
COMPONENTS 4 ;
    - u_way0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 3840 177440 ) FS ;
    - near_macro sg13g2_inv_1 + PLACED ( 400000 170000 ) N ;
    - loose sg13g2_dfrbpq_1 + PLACED ( 500000 50000 ) N ;
    - floating sg13g2_nand2_1 ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -820 ) ( 2500 820 )
        + FIXED ( 100000 150000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 360 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 150000 ) E ;
END PINS
END DESIGN
