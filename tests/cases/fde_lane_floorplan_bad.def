VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 75600 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 1834 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 1834 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_received[0].u_sram.u_macro fakeram7_256x32 + FIXED ( 432 32400 ) R90 ;
    - g_received[1].u_sram.u_macro fakeram7_256x32 + FIXED ( 29528 32400 ) N ;
    - g_estimate[0].u_sram.u_macro fakeram7_256x32 + FIXED ( 37888 32400 ) FN ;
    - g_estimate[1].u_sram.u_macro fakeram7_256x32 + FIXED ( 66984 32400 ) N ;
    - g_received[2].u_sram.u_macro fakeram7_256x32 + FIXED ( 75344 32400 ) FN ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80012 96 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60012 75504 ) N ;
    - eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 90012 96 ) N ;
END PINS
END DESIGN
