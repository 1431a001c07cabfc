LAYER Metal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2
