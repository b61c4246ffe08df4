# Case input of the floorplan check: a compact lane at its frozen outline with its five SRAMs and no cells, far below its frozen starting utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96768 69120 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 1776 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 432 68310 FS DO 1776 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_received[0].u_sram.u_macro fakeram7_256x32 + FIXED ( 432 21600 ) N ;
    - g_received[1].u_sram.u_macro fakeram7_256x32 + FIXED ( 19872 21600 ) N ;
    - g_estimate[0].u_sram.u_macro fakeram7_256x32 + FIXED ( 39312 21600 ) FN ;
    - g_estimate[1].u_sram.u_macro fakeram7_256x32 + FIXED ( 58752 21600 ) N ;
    - g_received[2].u_sram.u_macro fakeram7_256x32 + FIXED ( 78192 21600 ) FN ;
END COMPONENTS
PINS 3 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60012 96 ) N ;
    - eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80012 96 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 90012 96 ) N ;
END PINS
END DESIGN
