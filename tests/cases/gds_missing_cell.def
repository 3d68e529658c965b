VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
END COMPONENTS
END DESIGN
