VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
END COMPONENTS
END DESIGN
