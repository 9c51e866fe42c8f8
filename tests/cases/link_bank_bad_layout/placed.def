VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 115560 FS DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane_0 lane + FIXED ( 5184 75600 ) N ;
    - u_lane_1 lane + FIXED ( 5184 4320 ) N ;
    - u_ram fakeram7_256x256 + FIXED ( 180000 30000 ) W ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 170000 2160 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 200000 115560 ) FS ;
    - root_b BUFx2_ASAP7_75t_R + PLACED ( 20000 115560 ) FS ;
    - stray AND2x2_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 100000 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 140000 60000 ) N ;
    - clk_ln + NET clk_ln + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50028 ) N ;
    - rx_data_0[0] + NET rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 90012 ) N ;
    - tx_data_0[0] + NET tx_data_0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 110028 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120012 119958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130020 119958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140004 119958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150012 119958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160020 119958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - clk_ln ( PIN clk_ln ) ( u_lane_0 clk_ln ) ( u_lane_0 clk_fr ) ( u_lane_1 clk_ln ) ( u_lane_1 clk_fr ) ( flop_a CLK ) ( root_b A ) + USE SIGNAL ;
    - clk_b ( root_b Y ) ( flop_b CLK ) + USE SIGNAL ;
    - rx_data_0[0] ( PIN rx_data_0[0] ) ( u_lane_0 rx_data[0] ) + USE SIGNAL ;
    - tx_data_0[0] ( PIN tx_data_0[0] ) ( u_lane_0 tx_data[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( u_lane_0 scan_en ) ( u_lane_1 scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane_0 scan_in ) + USE SIGNAL ;
    - lane_0_out ( u_lane_0 scan_out ) ( flop_a SI ) + USE SIGNAL ;
    - flop_a_out ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane_1 scan_in ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_lane_1 scan_out ) ( stray A ) ( stray B ) + USE SIGNAL ;
    - stray_out ( stray Y ) + USE SIGNAL ;
END NETS
END DESIGN
