VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 167238 193320 ) ;
COMPONENTS 19 ;
    - u_data.g_group\[0\].g_slice\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 1080 53568 ) FN ;
    - u_data.g_group\[0\].g_slice\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 42606 53568 ) FN ;
    - u_data.g_group\[0\].g_slice\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 84132 53568 ) FN ;
    - u_data.g_group\[0\].g_slice\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 125658 53568 ) FN ;
    - u_data.g_group\[1\].g_slice\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 24786 53568 ) N ;
    - u_data.g_group\[1\].g_slice\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 66312 53568 ) N ;
    - u_data.g_group\[1\].g_slice\[2\].u_ram.u_macro fakeram_256x64 + FIXED ( 107892 53568 ) N ;
    - u_data.g_group\[1\].g_slice\[3\].u_ram.u_macro fakeram_256x64 + FIXED ( 149418 53568 ) N ;
    - u_reqbuf.g_part\[0\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 9828 18384 ) N ;
    - u_reqbuf.g_part\[1\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 33372 18384 ) N ;
    - u_reqbuf.g_part\[2\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 56970 18384 ) N ;
    - u_reqbuf.g_part\[3\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 80568 18384 ) N ;
    - u_reqbuf.g_part\[4\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 104112 18384 ) N ;
    - u_reqbuf.g_part\[5\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 127710 18384 ) N ;
    - u_reqbuf.g_part\[6\].u_rf.u_macro fakeregfile_32x46 + FIXED ( 151308 18384 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - lane_0 NAND2x1_ASAP7_75t_R + PLACED ( 16200 5400 ) N ;
    - lane_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 5400 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 27000 5400 ) N ;
END COMPONENTS
END DESIGN
