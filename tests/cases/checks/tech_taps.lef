# Hand-written technology excerpt for the tap-current bad cases: one layer and its current density.
LAYER TopMetal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 15 ;
END TopMetal1
