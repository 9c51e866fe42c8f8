VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - skipped SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1080 ) ( 60 1080 )
        + FIXED ( 3000 1350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -1080 ) ( 60 1080 )
        + FIXED ( 8000 1350 ) N ;
    - clk_ln + NET clk_ln + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 1356 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 1548 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1356 ) N ;
    - rx_valid + NET rx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 1740 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 1164 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 1260 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 10758 1452 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - clk_ln ( PIN clk_ln ) ( first CLK ) ( second CLK ) ( skipped CLK ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( first D ) + USE SIGNAL ;
    - rx_data[1] ( PIN rx_data[1] ) ( skipped D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( skipped SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( first SI ) + USE SIGNAL ;
    - first_q ( first QN ) ( second SI ) ( second D ) + USE SIGNAL ;
    - second_q ( second QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - skipped_q ( skipped QN ) ( skipped SI ) ( PIN rx_valid ) + USE SIGNAL ;
    - scan_out ( scan_out_buffer Y ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
