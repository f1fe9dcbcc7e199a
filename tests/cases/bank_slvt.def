VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - lane_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - lane_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - lane_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - lane_3 INVx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 14040 1080 ) N ;
    - fill_1 DECAPx2_ASAP7_75t_SL + PLACED ( 14580 1080 ) N ;
END COMPONENTS
END DESIGN
