VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 159408 159840 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2952 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_back.u_blend.u_color_bank0.u_macro fakeregfile_128x64 + FIXED ( 0 73440 ) FN ;
    - u_back.u_blend.u_color_bank1.u_macro fakeregfile_128x64 + FIXED ( 0 38880 ) FN ;
    - u_back.u_blend.u_color_bank2.u_macro fakeregfile_128x64 + FIXED ( 151038 73440 ) N ;
    - u_back.u_blend.u_color_bank3.u_macro fakeregfile_128x64 + FIXED ( 151038 38880 ) N ;
    - u_back.u_early_depth.u_depth_bank0.u_macro fakeregfile_128x64 + FIXED ( 42984 0 ) FN ;
    - u_back.u_early_depth.u_depth_bank1.u_macro fakeregfile_128x64 + FIXED ( 59994 0 ) N ;
    - u_back.u_early_depth.u_depth_bank2.u_macro fakeregfile_128x64 + FIXED ( 79758 0 ) FN ;
    - u_back.u_early_depth.u_depth_bank3.u_macro fakeregfile_128x64 + FIXED ( 108162 0 ) N ;
    - u_front.u_record_store.u_rec_buf0.u_macro fakeram7_64x256 + FIXED ( 0 112320 ) FN ;
    - u_front.u_record_store.u_rec_buf1.u_macro fakeram7_64x256 + FIXED ( 112590 112320 ) W ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 79740 159756 ) N ;
    - sh_q_valid + NET sh_q_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 98460 0 ) N ;
END PINS
END DESIGN
