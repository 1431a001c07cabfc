VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO pins_moved
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.0 BY 50.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  20.54 0 20.74 0.72 ;
    END
  END clk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  21.5 0 21.7 0.72 ;
    END
  END req_valid
  PIN req_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  24.38 0 24.58 0.72 ;
    END
  END req_op[0]
  PIN req_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  23.42 0 23.62 0.72 ;
    END
  END req_op[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 0 5 50 ;
    END
  END VDD
END pins_moved
END LIBRARY
