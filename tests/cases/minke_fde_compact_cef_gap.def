# Case input of the floorplan check: the compact top with the CEF SRAM at the north lanes' origin, as release 1.0 places it, which closes the rx pins' gap to 0.24 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minke_fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240192 192240 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 4432 BY 1 STEP 54 0 ;
ROW ROW_707_WEST asap7sc7p5t 432 191430 FS DO 1753 BY 1 STEP 54 0 ;
ROW ROW_707_EAST asap7sc7p5t 145098 191430 FS DO 1753 BY 1 STEP 54 0 ;
TRACKS X 12 DO 5004 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4005 STEP 48 LAYER M4 ;
COMPONENTS 6 ;
    - u_bin_dist.u_ref_cef.u_macro fakeram_256x128 + FIXED ( 0 84240 ) FN ;
    - u_bin_dist.u_ref_gi.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - u_lane0 fde_lane + FIXED ( 30672 84240 ) N ;
    - u_lane1 fde_lane + FIXED ( 139128 84240 ) FN ;
    - u_lane2 fde_lane + FIXED ( 30672 4320 ) FS ;
    - u_lane3 fde_lane + FIXED ( 139128 4320 ) S ;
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
        + FIXED ( 240096 84252 ) N ;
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
    - LAYER M1 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M2 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M3 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M4 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M5 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M6 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M7 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M8 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER M9 RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - LAYER Pad RECT ( 95096 157240 ) ( 145096 192240 ) ;
    - PLACEMENT RECT ( 95096 157240 ) ( 145096 192240 ) ;
END BLOCKAGES
END DESIGN
