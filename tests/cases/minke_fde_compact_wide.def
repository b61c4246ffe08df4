# Case input of the floorplan check: the compact top with its die width rounded up to the grid (240.624 um on a 192.24 um height), 0.135% off 1.25:1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minke_fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240624 192240 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 4440 BY 1 STEP 54 0 ;
ROW ROW_707_WEST asap7sc7p5t 432 191430 FS DO 1757 BY 1 STEP 54 0 ;
ROW ROW_707_EAST asap7sc7p5t 145314 191430 FS DO 1757 BY 1 STEP 54 0 ;
TRACKS X 12 DO 5013 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4005 STEP 48 LAYER M4 ;
COMPONENTS 6 ;
    - u_bin_dist.u_ref_cef.u_macro fakeram_256x128 + FIXED ( 0 90720 ) FN ;
    - u_bin_dist.u_ref_gi.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - u_lane0 fde_lane + FIXED ( 31104 84240 ) N ;
    - u_lane1 fde_lane + FIXED ( 139560 84240 ) FN ;
    - u_lane2 fde_lane + FIXED ( 31104 4320 ) FS ;
    - u_lane3 fde_lane + FIXED ( 139560 4320 ) S ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 130380 96 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40332 96 ) N ;
    - eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 240528 84252 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 85020 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 89676 ) N ;
END PINS
BLOCKAGES 11 ;
    - LAYER M1 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M2 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M3 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M4 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M5 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M6 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M7 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M8 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER M9 RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - LAYER Pad RECT ( 95312 157240 ) ( 145312 192240 ) ;
    - PLACEMENT RECT ( 95312 157240 ) ( 145312 192240 ) ;
END BLOCKAGES
END DESIGN
