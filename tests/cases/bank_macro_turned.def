VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144612 86400 ) ;
COMPONENTS 5 ;
    - g_data_ram\[0\].u_data_ram.g_256x128.u_macro fakeram_256x128 + FIXED ( 0 1104 ) N ;
    - g_data_ram\[1\].u_data_ram.g_256x128.u_macro fakeram_256x128 + FIXED ( 40696 1104 ) N ;
    - g_data_ram\[2\].u_data_ram.g_256x128.u_macro fakeram_256x128 + FIXED ( 86886 1104 ) FN ;
    - g_data_ram\[3\].u_data_ram.g_256x128.u_macro fakeram_256x128 + FIXED ( 127582 1104 ) N ;
    - u_tag_ram.g_256x34.u_macro fakeram7_256x34 + FIXED ( 76950 43104 ) N ;
END COMPONENTS
END DESIGN
