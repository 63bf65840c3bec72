VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stim ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 110000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 237 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 237 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 5440 ) N ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 5440 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -120000 -1600 ) ( 0 1600 )
        + FIXED ( 120000 46240 ) N
      + PORT
        + LAYER met5 ( -120000 -1600 ) ( 0 1600 )
        + FIXED ( 120000 100640 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -120000 -1600 ) ( 0 1600 )
        + FIXED ( 120000 19040 ) N
      + PORT
        + LAYER met5 ( -120000 -1600 ) ( 0 1600 )
        + FIXED ( 120000 73440 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 80150 109500 ) N ;
    - pat_data[0] + NET pat_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 20010 500 ) N ;
    - pat_ready + NET pat_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 40250 500 ) N ;
    - rb_in[0] + NET rb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 60030 500 ) N ;
    - rb_out[0] + NET rb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 60030 109500 ) N ;
    - row_tdata[0] + NET row_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 20010 109500 ) N ;
    - row_tready + NET row_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 30130 109500 ) N ;
    - web_enc_a + NET web_enc_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 55000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 46240 ) ( 120000 46240 )
      NEW met5 3200 + SHAPE STRIPE ( 0 100640 ) ( 120000 100640 )
      NEW met4 0 + SHAPE STRIPE ( 13570 46240 ) M4M5_PR ;
    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 19040 ) ( 120000 19040 )
      NEW met5 3200 + SHAPE STRIPE ( 0 73440 ) ( 120000 73440 )
      NEW met4 0 + SHAPE STRIPE ( 40710 19040 ) M4M5_PR ;
END SPECIALNETS
END DESIGN
