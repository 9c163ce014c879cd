VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - u_b BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_d BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - hold1 BUFx12_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
