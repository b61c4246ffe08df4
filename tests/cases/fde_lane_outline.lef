VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO fde_lane
  CLASS BLOCK ;
  FOREIGN fde_lane 0 0 ;
  ORIGIN 0 0 ;
  SIZE 111.888 BY 79.920 ;
  SYMMETRY X Y ;
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.648 0.000 63.672 0.192 ;
    END
  END rx_valid
  PIN eq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.584 0.000 91.608 0.192 ;
    END
  END eq_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 107.424 0.000 107.448 0.192 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 108.288 0.000 108.312 0.192 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.782 0.540 1.926 79.380 ;
        RECT 7.182 0.540 7.326 79.380 ;
        RECT 12.582 0.540 12.726 79.380 ;
        RECT 17.982 0.540 18.126 79.380 ;
        RECT 23.382 0.540 23.526 79.380 ;
        RECT 28.782 0.540 28.926 79.380 ;
        RECT 34.182 0.540 34.326 79.380 ;
        RECT 39.582 0.540 39.726 79.380 ;
        RECT 44.982 0.540 45.126 79.380 ;
        RECT 50.382 0.540 50.526 79.380 ;
        RECT 55.782 0.540 55.926 79.380 ;
        RECT 61.182 0.540 61.326 79.380 ;
        RECT 66.582 0.540 66.726 79.380 ;
        RECT 71.982 0.540 72.126 79.380 ;
        RECT 77.382 0.540 77.526 79.380 ;
        RECT 82.782 0.540 82.926 79.380 ;
        RECT 88.182 0.540 88.326 79.380 ;
        RECT 93.582 0.540 93.726 79.380 ;
        RECT 98.982 0.540 99.126 79.380 ;
        RECT 104.382 0.540 104.526 79.380 ;
        RECT 109.782 0.540 109.926 79.380 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 4.482 0.540 4.626 79.380 ;
        RECT 9.882 0.540 10.026 79.380 ;
        RECT 15.282 0.540 15.426 79.380 ;
        RECT 20.682 0.540 20.826 79.380 ;
        RECT 26.082 0.540 26.226 79.380 ;
        RECT 31.482 0.540 31.626 79.380 ;
        RECT 36.882 0.540 37.026 79.380 ;
        RECT 42.282 0.540 42.426 79.380 ;
        RECT 47.682 0.540 47.826 79.380 ;
        RECT 53.082 0.540 53.226 79.380 ;
        RECT 58.482 0.540 58.626 79.380 ;
        RECT 63.882 0.540 64.026 79.380 ;
        RECT 69.282 0.540 69.426 79.380 ;
        RECT 74.682 0.540 74.826 79.380 ;
        RECT 80.082 0.540 80.226 79.380 ;
        RECT 85.482 0.540 85.626 79.380 ;
        RECT 90.882 0.540 91.026 79.380 ;
        RECT 96.282 0.540 96.426 79.380 ;
        RECT 101.682 0.540 101.826 79.380 ;
        RECT 107.082 0.540 107.226 79.380 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 111.888 79.920 ;
    LAYER M2 ;
      RECT 0.000 0.000 111.888 79.920 ;
    LAYER M3 ;
      RECT 0.000 0.000 111.888 79.920 ;
    LAYER M4 ;
      RECT 0.000 0.000 111.888 79.920 ;
    LAYER M5 ;
      RECT 0.000 0.400 111.888 79.920 ;
  END
END fde_lane
END LIBRARY
