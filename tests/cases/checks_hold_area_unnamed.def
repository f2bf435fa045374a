# Deliberately without the hold<N> names: the hold buffers carry another prefix, so none can be told apart.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrn_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
COMPONENTS 6 ;
    - u_queue.valid\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _00001_ NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 2106 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1944 0 ) N ;
END COMPONENTS
END DESIGN
