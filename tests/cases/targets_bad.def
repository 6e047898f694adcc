VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_fast_a BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_fast_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_state DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold1 BUFx12_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
