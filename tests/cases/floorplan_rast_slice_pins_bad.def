VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 157248 157680 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2912 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_front.u_record_store.u_rec_buf0.u_macro fakeram7_64x256 + FIXED ( 0 110700 ) FN ;
    - u_back.u_scoreboard.q_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 100170 ) N ;
END COMPONENTS
PINS 5 ;
    - wb_valid + NET wb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 157638 ) N ;
    - rec_data[0] + NET rec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70044 157638 ) N ;
    - rec_data[1] + NET rec_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70140 157638 ) N ;
    - bin_valid + NET bin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10044 157638 ) N ;
    - sh_q_valid + NET sh_q_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100044 42 ) N ;
END PINS
NETS 1 ;
    - sh_q_valid ( PIN sh_q_valid ) ( u_back.u_scoreboard.q_valid_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
