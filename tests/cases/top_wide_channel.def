VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 365040 ) ( 251208 365040 ) ( 251208 243480 ) ( 376650 243480 ) ( 376650 0 ) ;
COMPONENTS 9 ;
    - u_bank0 amu_bank + FIXED ( 21104 267300 ) N ;
    - u_bank1 amu_bank + FIXED ( 1104 140640 ) FS ;
    - u_bank2 amu_bank + FIXED ( 208290 145740 ) FN ;
    - u_bank3 amu_bank + FIXED ( 208290 1080 ) S ;
    - band_a INVx1_ASAP7_75t_R + PLACED ( 50004 250020 ) N ;
    - band_b INVx1_ASAP7_75t_R + PLACED ( 250020 120015 ) N ;
    - trunk INVx1_ASAP7_75t_R + PLACED ( 185004 200016 ) N ;
    - hub INVx1_ASAP7_75t_R + PLACED ( 50004 70020 ) N ;
    - notch INVx1_ASAP7_75t_R + PLACED ( 220024 300024 ) N ;
END COMPONENTS
END DESIGN
