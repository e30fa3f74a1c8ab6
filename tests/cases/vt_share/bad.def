VERSION 5.8 ;
DESIGN vt_share_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - second INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - third NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - fourth BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
