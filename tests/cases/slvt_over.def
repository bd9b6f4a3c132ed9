VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 7 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_nor NOR2x1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 0 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2200 0 ) N ;
END COMPONENTS
END DESIGN
