VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 280000 ) ;
COMPONENTS 5 ;
    - u_bank0 rob_bank + FIXED ( 20000 20000 ) N ;
    - u_bank1 rob_bank + FIXED ( 140000 20000 ) N ;
    - u_bank2 rob_bank + FIXED ( 260000 20000 ) FN ;
    - u_bank3 rob_bank + FIXED ( 380000 20000 ) FN ;
    - u_regs_cell INVx1_ASAP7_75t_L + PLACED ( 250000 200000 ) N ;
END COMPONENTS
END DESIGN
