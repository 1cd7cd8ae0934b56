VERSION 5.8 ;
DESIGN ild_lane_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - _004_ INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - _005_ INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - s4_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - wr_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
