VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ild_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432420 136890 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_bank0 ild_lane_bank + FIXED ( 1104 31050 ) N ;
    - u_bank1 ild_lane_bank + FIXED ( 109924 31050 ) FN ;
    - u_bank2 ild_lane_bank + FIXED ( 235744 31050 ) N ;
    - u_bank3 ild_lane_bank + FIXED ( 334564 31050 ) FN ;
    - u_queue ild_queue + FIXED ( 48816 1104 ) N ;
    - u_capture0.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 128790 ) N ;
    - u_capture0.ready_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 128790 ) N ;
    - u_resolver0.entry_inv INVx1_ASAP7_75t_SL + PLACED ( 3240 128790 ) N ;
    - u_resolver0.carry_and AND2x2_ASAP7_75t_R + PLACED ( 4320 128790 ) N ;
    - u_dispatch0.credit_inv INVx2_ASAP7_75t_R + PLACED ( 5400 128790 ) N ;
    - tap_top_0 TAPCELL_ASAP7_75t_L + PLACED ( 6480 128790 ) N ;
    - FILLER_top_0 FILLER_ASAP7_75t_R + PLACED ( 7560 128790 ) N ;
END COMPONENTS
END DESIGN
