VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN needlefish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 253152 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4608 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 N DO 4608 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3956 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2497 STEP 64 LAYER M7 ;
COMPONENTS 26 ;
    - gen_bank\[0\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 19440 115680 ) FN ;
    - gen_bank\[1\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 56288 115680 ) N ;
    - gen_bank\[2\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 73008 115680 ) FN ;
    - gen_bank\[3\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 109856 115680 ) FN ;
    - gen_bank\[4\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 126576 115680 ) FN ;
    - gen_bank\[5\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 163424 115680 ) N ;
    - gen_bank\[6\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 180144 115680 ) FN ;
    - gen_bank\[7\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 216992 115680 ) N ;
    - gen_bank\[8\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 19440 2160 ) FN ;
    - gen_bank\[9\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 56288 2160 ) N ;
    - gen_bank\[10\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 73008 2160 ) FN ;
    - gen_bank\[11\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 109856 2160 ) N ;
    - gen_bank\[12\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 126576 6480 ) FN ;
    - gen_bank\[13\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 163424 2160 ) N ;
    - gen_bank\[14\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 180144 2160 ) FN ;
    - gen_bank\[15\].u_bank.u_mem.u_macro fakeram_256x64 + FIXED ( 216992 2160 ) N ;
    - u_region.gen_macro\[0\].u_mem.u_macro fakeregfile_128x64 + FIXED ( 2160 79920 ) FN ;
    - u_region.gen_macro\[1\].u_mem.u_macro fakeregfile_128x64 + FIXED ( 21168 79920 ) N ;
    - u_region.gen_macro\[2\].u_mem.u_macro fakeregfile_128x64 + FIXED ( 2160 46320 ) FN ;
    - u_region.gen_macro\[3\].u_mem.u_macro fakeregfile_128x64 + FIXED ( 21168 46320 ) N ;
    - u_filter.gen_macro\[0\].u_mem.u_macro fakeregfile_128x64 + FIXED ( 225504 79920 ) FN ;
    - u_filter.gen_macro\[1\].u_mem.u_macro fakeregfile_128x64 + FIXED ( 225504 46320 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 100008 60210 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 102006 60210 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 104004 60210 ) N ;
    - crowd_0 SDFHx1_ASAP7_75t_L + PLACED ( 40014 120150 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 126000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 120000 ) N ;
    - ev0_data[5] + NET ev0_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 253152 80000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 12000 0 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -24 ) ( 12 24 )
        + PLACED ( 200000 159840 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M7 RECT ( 30000 0 ) ( 38000 159840 ) ;
    - LAYER M7 RECT ( 90000 0 ) ( 98000 159840 ) ;
    - LAYER M7 RECT ( 150000 0 ) ( 158000 159840 ) ;
    - LAYER M7 RECT ( 210000 0 ) ( 218000 159840 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 34000 2160 ) ( 34000 157680 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 159840 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( plain_flop CLK ) ( crowd_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( scan_flop_0 QN ) ( plain_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_flop_1 QN ) + USE SIGNAL ;
    - high_wire ( scan_flop_1 D ) ( plain_flop QN ) + USE SIGNAL
      + ROUTED M8 ( 102000 60000 ) ( 104000 * ) ;
END NETS
END DESIGN
