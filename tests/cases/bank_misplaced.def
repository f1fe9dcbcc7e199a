VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 167238 86400 ) ;
COMPONENTS 7 ;
    - g_group\[0\].g_slice\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 1080 43296 ) N ;
    - g_group\[1\].g_slice\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 24786 43296 ) FN ;
    - g_reqbuf\[0\].u_sram.u_ram fakeregfile_32x46 + FIXED ( 9828 13248 ) N ;
    - near_macro NAND2x1_ASAP7_75t_R + PLACED ( 16200 30240 ) N ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 40000 5400 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 140000 60000 ) N ;
    - left_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 5400 ) N ;
END COMPONENTS
PINS 7 ;
    - breq_data[0] + NET breq_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 0 20000 ) N ;
    - breq_data[1] + NET breq_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 3012 40 ) N ;
    - breq_data[2] + NET breq_data[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2012 40 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 1500 40 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -12 -40 ) ( 12 40 ) + FIXED ( 2500 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 5000 40 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 4000 40 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M7 288 + SHAPE STRIPE ( 1080 60000 ) ( 166158 60000 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_link ( chain_first QN ) ( chain_second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( left_plain QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ( left_plain CLK ) + USE CLOCK ;
END NETS
END DESIGN
