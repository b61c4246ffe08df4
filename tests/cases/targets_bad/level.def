VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u2 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u4 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
