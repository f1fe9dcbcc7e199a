VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - lane_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - lane_1 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10000 8000 ) N
      + PORT
        + LAYER M5 ( -60 -4000 ) ( 60 4000 )
        + FIXED ( 18000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10000 2000 ) N ;
END PINS
NETS 1 ;
    - lane ( lane_0 Y ) ( lane_1 A ) + USE SIGNAL
      + ROUTED M2 ( 2400 1215 ) ( 6700 * )
      NEW M1 ( 2400 1215 ) VIA12
      NEW M1 ( 6700 1215 ) VIA12 ;
END NETS
END DESIGN
