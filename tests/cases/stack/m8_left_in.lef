# V7 and M8 as a faulty derivation might leave them, ahead of END LIBRARY
LAYER V7
  TYPE CUT ;
  WIDTH 0.032 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.080 ;
  WIDTH 0.040 ;
END M8

