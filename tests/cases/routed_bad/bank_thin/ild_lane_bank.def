VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ild_lane_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - tap_left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_lane0.inv_a INVx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - u_lane0.inv_b INVx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1350 1080 ) N ;
    - u_lane0.inv_c INVx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1512 1080 ) N ;
    - u_lane0.inv_d INVx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1674 1080 ) N ;
    - u_lane0.drive_a INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1836 1080 ) N ;
    - u_lane0.drive_b INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2052 1080 ) N ;
    - u_lane0.drive_c INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 1080 ) N ;
    - u_lane0.buf_a BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 2484 1080 ) N ;
    - u_lane0.buf_b BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 2754 1080 ) N ;
    - u_lane0.state_q DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3024 1080 ) N ;
    - tap_left_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 4104 1080 ) N ;
    - DECAP_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 1350 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 1350 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1836 1350 ) FS ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1944 1350 ) FS ;
END COMPONENTS
END DESIGN
