VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cell ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
