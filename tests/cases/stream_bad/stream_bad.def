VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - u_memory fakeram_256x128 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
