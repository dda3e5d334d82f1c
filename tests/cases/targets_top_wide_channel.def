VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210006 464940 ) ;
COMPONENTS 5 ;
    - u_fe dfu_fe + FIXED ( 2064 388800 ) N ;
    - u_bank0 dfu_bank + FIXED ( 57408 291600 ) N ;
    - u_bank1 dfu_bank + FIXED ( 57408 199824 ) N ;
    - u_bank2 dfu_bank + FIXED ( 57408 108000 ) N ;
    - u_bank3 dfu_bank + FIXED ( 57408 1600 ) N ;
END COMPONENTS
END DESIGN
