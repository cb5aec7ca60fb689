VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN europa_tag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 370 STEP 54 270 ;

COMPONENTS 24 ;
    - u_row0_high fakeram_256x64 + FIXED ( 20000 20000 ) S ;
    - u_row0_low fakeram_256x64 + FIXED ( 40000 20000 ) N ;
    - near_macro BUFx2_ASAP7_75t_L + PLACED ( 39000 30000 ) N ;
    - a0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - b0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - b1 SDFHx1_ASAP7_75t_L + PLACED ( 7000 10000 ) N ;
    - b2 SDFHx1_ASAP7_75t_L + PLACED ( 9000 10000 ) N ;
    - b3 SDFHx1_ASAP7_75t_L + PLACED ( 11000 10000 ) N ;
    - b4 SDFHx1_ASAP7_75t_L + PLACED ( 13000 10000 ) N ;
    - b5 SDFHx1_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - b6 SDFHx1_ASAP7_75t_L + PLACED ( 5000 12000 ) N ;
    - b7 SDFHx1_ASAP7_75t_L + PLACED ( 7000 12000 ) N ;
    - b8 SDFHx1_ASAP7_75t_L + PLACED ( 9000 12000 ) N ;
    - b9 SDFHx1_ASAP7_75t_L + PLACED ( 11000 12000 ) N ;
    - b10 SDFHx1_ASAP7_75t_L + PLACED ( 13000 12000 ) N ;
    - b11 SDFHx1_ASAP7_75t_L + PLACED ( 15000 12000 ) N ;
    - b_buffer BUFx2_ASAP7_75t_L + PLACED ( 16000 14000 ) N ;
    - b_lockup DLLx1_ASAP7_75t_L + PLACED ( 3000 14000 ) N ;
    - c0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 16000 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 70000 ) N ;
    - loose SDFHx1_ASAP7_75t_L + PLACED ( 9000 70000 ) N ;
    - functional INVx1_ASAP7_75t_L + PLACED ( 9000 72000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 50000 90000 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
END COMPONENTS

PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 50000 100000 ) N ;
    - mesh_req_valid + NET mesh_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
    - dc_cmd_valid + NET dc_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 0 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 5000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 10000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 16000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 6000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 14000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 17000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -500 -500 ) ( 500 500 ) + FIXED ( 50000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -500 -500 ) ( 500 500 ) + FIXED ( 60000 50000 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 100000 270 )
      NEW M8 500 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 ) + USE POWER ;
    - VSS + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) + USE GROUND ;
END SPECIALNETS

NETS 22 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - mesh_req_valid ( PIN mesh_req_valid ) ( functional A ) + USE SIGNAL ;
    - dc_cmd_valid ( PIN dc_cmd_valid ) ( plain QN )
      + ROUTED M8 ( 60000 0 ) ( 60000 20000 ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( a0 SI ) + USE SIGNAL ;
    - a0_q ( a0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 SI ) + USE SIGNAL ;
    - b0_q ( b0 QN ) ( b1 SI ) ( b_buffer A ) + USE SIGNAL ;
    - b1_q ( b1 QN ) ( b2 SI ) + USE SIGNAL ;
    - b2_q ( b2 QN ) ( b3 SI ) + USE SIGNAL ;
    - b3_q ( b3 QN ) ( b4 SI ) + USE SIGNAL ;
    - b4_q ( b4 QN ) ( b5 SI ) + USE SIGNAL ;
    - b5_q ( b5 QN ) ( b6 SI ) + USE SIGNAL ;
    - b6_q ( b6 QN ) ( b7 SI ) + USE SIGNAL ;
    - b7_q ( b7 QN ) ( b8 SI ) + USE SIGNAL ;
    - b8_q ( b8 QN ) ( b9 SI ) + USE SIGNAL ;
    - b9_q ( b9 QN ) ( b10 SI ) + USE SIGNAL ;
    - b10_q ( b10 QN ) ( b11 SI ) + USE SIGNAL ;
    - b11_q ( b11 QN ) ( b_lockup D ) + USE SIGNAL ;
    - b_lockup_q ( b_lockup Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - c0_q ( c0 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - clock_root ( clock_buffer Y ) ( a0 CLK ) ( b0 CLK ) ( b1 CLK ) ( b_lockup CLK ) + USE CLOCK ;
END NETS

END DESIGN
