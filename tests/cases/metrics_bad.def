VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - eco_hold2 HB1xp67_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - eco_port_hold3 HB1xp67_ASAP7_75t_R + PLACED ( 3078 1080 ) N ;
    - eco_hold_round4 HB1xp67_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - u_logic.invert INVx1_ASAP7_75t_R + PLACED ( 1026 2160 ) N ;
    - u_logic.buffer BUFx2_ASAP7_75t_SL + PLACED ( 2052 2160 ) N ;
    - u_logic.and AND2x2_ASAP7_75t_SL + PLACED ( 3078 2160 ) N ;
    - u_logic.or OR2x2_ASAP7_75t_SL + PLACED ( 4104 2160 ) N ;
    - hold_count_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 3240 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
END COMPONENTS
END DESIGN
