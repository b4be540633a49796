# Bad input of check_slvt, with three SLVT cells among nine (33%) and a tap that is not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_and AND2x2_ASAP7_75t_SL ;
    - u_nand NAND2x1_ASAP7_75t_SL ;
    - u_buf BUFx2_ASAP7_75t_SL ;
    - u_inv INVx1_ASAP7_75t_R ;
    - u_nor NOR2x1_ASAP7_75t_R ;
    - u_xor XOR2x1_ASAP7_75t_R ;
    - u_flop DFFHQNx1_ASAP7_75t_L ;
    - u_or OR2x2_ASAP7_75t_L ;
    - u_tie TIELOx1_ASAP7_75t_R ;
    - u_tap TAPCELL_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
