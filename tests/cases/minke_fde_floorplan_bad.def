VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minke_fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 267408 213840 ) ;
TRACKS X 12 DO 5571 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4455 STEP 48 LAYER M5 ;
TRACKS X 45 DO 7427 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 4455 STEP 48 LAYER M4 ;
COMPONENTS 6 ;
    - u_bin_dist.u_ref_cef.u_macro fakeram_256x128 + FIXED ( 0 95040 ) FN ;
    - u_bin_dist.u_ref_gi.u_macro fakeram_256x128 + FIXED ( 0 240 ) FN ;
    - u_lane0 fde_lane + FIXED ( 27648 95040 ) N ;
    - u_lane1 fde_lane + FIXED ( 151224 95040 ) N ;
    - u_lane2 fde_lane + FIXED ( 27648 4320 ) FS ;
    - u_lane3 fde_lane + FIXED ( 151224 4320 ) S ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 145356 96 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 18444 96 ) N ;
    - eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 267312 95820 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 120000 213744 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 94236 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 134604 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 145644 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 147468 96 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M2 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M3 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M4 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M5 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M6 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M8 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER M9 RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - LAYER Pad RECT ( 108704 178840 ) ( 158704 213840 ) ;
    - PLACEMENT RECT ( 108704 178840 ) ( 158704 213840 ) ;
END BLOCKAGES
END DESIGN
