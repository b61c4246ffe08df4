# Case input of the floorplan check: the compact lane's outline, 96.768 x 69.12 um, with one pin at the east end of its cluster.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO fde_lane
  CLASS BLOCK ;
  FOREIGN fde_lane 0 0 ;
  ORIGIN 0 0 ;
  SIZE 96.768 BY 69.120 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 95.376 0.000 95.400 0.192 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 96.768 69.120 ;
  END
END fde_lane
END LIBRARY
