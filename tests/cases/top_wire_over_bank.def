VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 100000 ) ;
COMPONENTS 1 ;
    - u_bank0 amu_bank + FIXED ( 1104 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -50000 ) ( 800 50000 )
        + FIXED ( 85000 50000 ) N
      + PORT
        + LAYER M8 ( -85000 -800 ) ( 85000 800 )
        + FIXED ( 85000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 169000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_bank0 VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 170000 50000 )
      NEW M9 1600 + SHAPE STRIPE ( 85000 0 ) ( 85000 100000 ) ;
    - VSS ( PIN VSS ) ( u_bank0 VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 170000 30000 )
      NEW M9 1600 + SHAPE STRIPE ( 169000 40000 ) ( 169000 60000 ) ;
END SPECIALNETS
NETS 3 ;
    - access ( PIN access ) ( u_bank0 breq_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 2000 500 ) ( 2844 * )
      NEW M5 ( 2844 500 ) ( * 1120 )
      NEW M4 ( 2844 500 ) VIA45 ;
    - over_top ( PIN over_top ) + USE SIGNAL
      + ROUTED M7 ( 80000 500 ) ( * 99000 ) ;
    - over_low ( PIN over_low ) + USE SIGNAL
      + ROUTED M5 ( 100000 500 ) ( * 50000 )
      NEW M5 ( 100000 50000 ) VIA56 ;
END NETS
END DESIGN
