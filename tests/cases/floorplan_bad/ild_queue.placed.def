VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ild_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 314280 19980 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5780 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 5780 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_set_t0_even.u_macro0 fakeregfile_32x46 + FIXED ( 5996 1104 ) N ;
    - u_set_t0_odd.u_macro0 fakeregfile_32x46 + FIXED ( 200000 1104 ) N ;
    - u_write.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 1080 ) FS ;
    - u_read.window_q INVx1_ASAP7_75t_R + PLACED ( 60000 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - bank_wr_data[0] + NET bank_wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 )
      + PLACED ( 30012 96 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 )
      + PLACED ( 140012 96 ) N ;
    - redirect_valid[0] + NET redirect_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -12 -96 ) ( 12 96 )
      + PLACED ( 150012 19884 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 313200 5400 ) ;
END SPECIALNETS
END DESIGN
