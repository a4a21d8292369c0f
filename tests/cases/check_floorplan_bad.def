VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iex_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138240 60480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 44000 59670 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_regfile_bus0_a.u_macro fakeregfile_128x64 + FIXED ( 1080 25920 ) N ;
    - u_regfile_bus1_a.u_macro fakeregfile_128x64 + FIXED ( 18080 25920 ) FN ;
    - u_regfile_local_a.u_macro fakeregfile_128x64 + FIXED ( 35080 25920 ) FN ;
    - u_regfile_local_b.u_macro fakeregfile_128x64 + FIXED ( 94770 25920 ) N ;
    - u_regfile_bus1_b.u_macro fakeregfile_128x64 + FIXED ( 111780 25920 ) N ;
    - u_regfile_bus0_b.u_macro fakeregfile_128x64 + FIXED ( 128790 25920 ) N ;
    - u_issue_queue.valid_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 44000 40000 ) N ;
    - u_issue_queue.valid_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - spare_000_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 52000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 69000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 0 ) N ;
    - hold + NET hold + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 60480 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M4 ( -1000 -144 ) ( 1000 144 ) + FIXED ( 69120 30000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_issue_queue.valid_q_0 CLK ) ( spare_000_flop_0 CLK ) ( u_issue_queue.valid_q_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_issue_queue.valid_q_0 SI ) + USE SIGNAL ;
    - scan_net_0 ( u_issue_queue.valid_q_0 QN ) ( spare_000_flop_0 SI ) + USE SIGNAL ;
    - scan_net_1 ( spare_000_flop_0 QN ) ( u_issue_queue.valid_q_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_issue_queue.valid_q_1 QN ) + USE SIGNAL ;
    - hold ( PIN hold ) + USE SIGNAL ;
END NETS
END DESIGN
