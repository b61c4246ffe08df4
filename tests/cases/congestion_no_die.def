VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN congestion_tiny ;
UNITS DISTANCE MICRONS 1000 ;
TRACKS Y 12 DO 24 STEP 48 LAYER M4 ;
TRACKS X 12 DO 48 STEP 48 LAYER M5 ;
GCELLGRID X 0 DO 4 STEP 570 ;
GCELLGRID Y 0 DO 2 STEP 570 ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 300 96 ) N ;
END PINS
END DESIGN
