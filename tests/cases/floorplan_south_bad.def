# Floorplan of frx-south with planted faults for the floorplan check, cut down from a trial build
# Lanes 0 and 15 swapped, pipe_rx_data[65] under a strap, apb_pwrite on the south edge, scan_en past chain 8,
# g_lane[5] and g_bank[1].g_group[2] with their pins west, group 3's banks swapped, rx_pclk's test clock mux
# away from the entry and core_clk's port buffer not fixed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 288576 220320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5264 BY 1 STEP 54 0 ;
ROW ROW_799 asap7sc7p5t 2160 217890 FS DO 5264 BY 1 STEP 54 0 ;
TRACKS X 12 DO 6012 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4590 STEP 48 LAYER M5 ;
TRACKS X 45 DO 8015 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 4590 STEP 48 LAYER M4 ;

COMPONENTS 31 ;
    - g_lane\[0\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 2160 25920 ) FN ;
    - g_lane\[10\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 180144 25920 ) FN ;
    - g_lane\[11\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 197856 25920 ) FN ;
    - g_lane\[12\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 215568 25920 ) FN ;
    - g_lane\[13\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 233280 25920 ) FN ;
    - g_lane\[14\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 250992 25920 ) FN ;
    - g_lane\[15\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 268704 25920 ) FN ;
    - g_lane\[1\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 20304 25920 ) FN ;
    - g_lane\[2\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 38016 25920 ) FN ;
    - g_lane\[3\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 55728 25920 ) FN ;
    - g_lane\[4\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 73440 25920 ) FN ;
    - g_lane\[5\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 91152 25920 ) N ;
    - g_lane\[6\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 108864 25920 ) FN ;
    - g_lane\[7\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 126576 25920 ) FN ;
    - g_lane\[8\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 144288 25920 ) FN ;
    - g_lane\[9\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 162432 25920 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[0\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 11232 110160 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[1\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 82080 110160 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[2\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 153360 110160 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[3\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 224208 157680 ) FN ;
    - u_hold_buffer.g_bank\[1\].g_group\[0\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 11232 157680 ) FN ;
    - u_hold_buffer.g_bank\[1\].g_group\[1\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 82080 157680 ) FN ;
    - u_hold_buffer.g_bank\[1\].g_group\[2\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 153360 157680 ) FS ;
    - u_hold_buffer.g_bank\[1\].g_group\[3\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 224208 110160 ) FN ;
    - entry_core_clk1 BUFx4f_ASAP7_75t_L + PLACED ( 145908 2970 ) FS ;
    - entry_rx_pclk2 BUFx4f_ASAP7_75t_L + FIXED ( 144828 2970 ) FS ;
    - entry_apb_clk3 BUFx4f_ASAP7_75t_L + FIXED ( 147960 2970 ) FS ;
    - entry_scan_clk4 BUFx4f_ASAP7_75t_L + FIXED ( 146934 2970 ) FS ;
    - _120389_ OA222x2_ASAP7_75t_R + FIXED ( 145908 4590 ) FS ;
    - _120390_ OA222x2_ASAP7_75t_R + FIXED ( 144828 22410 ) FS ;
    - _120391_ OA222x2_ASAP7_75t_R + FIXED ( 147960 4590 ) FS ;
END COMPONENTS

PINS 59 ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 147996 42 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 59532 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 104316 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 104940 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 56460 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 183132 42 ) N ;
    - apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 140556 42 ) N ;
    - arb_data[0] + NET arb_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2316 220278 ) N ;
    - arb_data[1016] + NET arb_data[1016] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 284364 220278 ) N ;
    - arb_data[120] + NET arb_data[120] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 269196 220278 ) N ;
    - arb_data[56] + NET arb_data[56] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 123708 220278 ) N ;
    - arb_data[64] + NET arb_data[64] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 147804 220278 ) N ;
    - arb_data[896] + NET arb_data[896] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 17484 220278 ) N ;
    - arb_data[952] + NET arb_data[952] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 138876 220278 ) N ;
    - arb_data[960] + NET arb_data[960] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 162972 220278 ) N ;
    - arb_half + NET arb_half + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 141324 220278 ) N ;
    - arb_kill + NET arb_kill + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 141564 220278 ) N ;
    - arb_seq[0] + NET arb_seq[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 141852 220278 ) N ;
    - arb_valid + NET arb_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 141036 220278 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 145932 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 141612 42 ) N ;
    - nak_selective + NET nak_selective + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 144828 220278 ) N ;
    - nak_seq[9] + NET nak_seq[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 147516 220278 ) N ;
    - nak_valid + NET nak_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 144540 220278 ) N ;
    - pipe_rx_data[0] + NET pipe_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 269292 42 ) N ;
    - pipe_rx_data[1000] + NET pipe_rx_data[1000] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 12876 42 ) N ;
    - pipe_rx_data[104] + NET pipe_rx_data[104] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30108 42 ) N ;
    - pipe_rx_data[2] + NET pipe_rx_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 269580 42 ) N ;
    - pipe_rx_data[40] + NET pipe_rx_data[40] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 279900 42 ) N ;
    - pipe_rx_data[448] + NET pipe_rx_data[448] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 122940 42 ) N ;
    - pipe_rx_data[449] + NET pipe_rx_data[449] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 123180 42 ) N ;
    - pipe_rx_data[488] + NET pipe_rx_data[488] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 133548 42 ) N ;
    - pipe_rx_data[512] + NET pipe_rx_data[512] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 148668 42 ) N ;
    - pipe_rx_data[513] + NET pipe_rx_data[513] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 148956 42 ) N ;
    - pipe_rx_data[552] + NET pipe_rx_data[552] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 159468 42 ) N ;
    - pipe_rx_data[64] + NET pipe_rx_data[64] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 19548 42 ) N ;
    - pipe_rx_data[65] + NET pipe_rx_data[65] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 21324 42 ) N ;
    - pipe_rx_data[960] + NET pipe_rx_data[960] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2316 42 ) N ;
    - pipe_rx_data[961] + NET pipe_rx_data[961] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2844 42 ) N ;
    - pipe_rx_valid[0] + NET pipe_rx_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 286332 42 ) N ;
    - pipe_rx_valid[15] + NET pipe_rx_valid[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 19260 42 ) N ;
    - pipe_rx_valid[1] + NET pipe_rx_valid[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 36492 42 ) N ;
    - pipe_rx_valid[7] + NET pipe_rx_valid[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 139884 42 ) N ;
    - pipe_rx_valid[8] + NET pipe_rx_valid[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 165660 42 ) N ;
    - rx_pclk + NET rx_pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 144828 42 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 142668 42 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 146940 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 124860 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 15900 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 198540 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 98364 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 116028 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 127836 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 21804 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 204396 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 104268 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 121932 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 288534 133740 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 143772 42 ) N ;
END PINS

BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 8232 156960 ) ( 260458 157680 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2652 2407 ) ( 2652 24801 )
      NEW M5 120 + SHAPE STRIPE ( 2652 55327 ) ( 2652 217913 )
      NEW M5 120 + SHAPE STRIPE ( 13452 2407 ) ( 13452 108833 )
      NEW M5 120 + SHAPE STRIPE ( 18852 2407 ) ( 18852 108833 )
      NEW M5 120 + SHAPE STRIPE ( 21552 2407 ) ( 21552 24801 )
      NEW M5 120 + SHAPE STRIPE ( 29652 2407 ) ( 29652 24801 )
      NEW M5 120 + SHAPE STRIPE ( 124152 2407 ) ( 124152 217913 )
      NEW M5 120 + SHAPE STRIPE ( 140352 2407 ) ( 140352 217913 )
      NEW M5 120 + SHAPE STRIPE ( 143052 2407 ) ( 143052 217913 )
      NEW M5 120 + SHAPE STRIPE ( 145752 2407 ) ( 145752 24801 )
      NEW M5 120 + SHAPE STRIPE ( 148452 2407 ) ( 148452 24801 )
      NEW M5 120 + SHAPE STRIPE ( 148452 55327 ) ( 148452 217913 )
      NEW M5 120 + SHAPE STRIPE ( 159252 2407 ) ( 159252 108833 )
      NEW M5 120 + SHAPE STRIPE ( 183552 2407 ) ( 183552 24801 )
      NEW M5 120 + SHAPE STRIPE ( 269952 2407 ) ( 269952 24801 )
      NEW M5 120 + SHAPE STRIPE ( 286152 2407 ) ( 286152 217913 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 2460 2137 ) ( 2460 24863 )
      NEW M5 120 + SHAPE STRIPE ( 2460 55057 ) ( 2460 218183 )
      NEW M5 120 + SHAPE STRIPE ( 13260 2137 ) ( 13260 109103 )
      NEW M5 120 + SHAPE STRIPE ( 18660 2137 ) ( 18660 109103 )
      NEW M5 120 + SHAPE STRIPE ( 21360 2137 ) ( 21360 24863 )
      NEW M5 120 + SHAPE STRIPE ( 29460 2137 ) ( 29460 24863 )
      NEW M5 120 + SHAPE STRIPE ( 123960 2137 ) ( 123960 218183 )
      NEW M5 120 + SHAPE STRIPE ( 140160 2137 ) ( 140160 218183 )
      NEW M5 120 + SHAPE STRIPE ( 142860 2137 ) ( 142860 218183 )
      NEW M5 120 + SHAPE STRIPE ( 145560 2137 ) ( 145560 24863 )
      NEW M5 120 + SHAPE STRIPE ( 148260 2137 ) ( 148260 24863 )
      NEW M5 120 + SHAPE STRIPE ( 148260 55057 ) ( 148260 218183 )
      NEW M5 120 + SHAPE STRIPE ( 159060 2137 ) ( 159060 109103 )
      NEW M5 120 + SHAPE STRIPE ( 183360 2137 ) ( 183360 24863 )
      NEW M5 120 + SHAPE STRIPE ( 269760 2137 ) ( 269760 24863 )
      NEW M5 120 + SHAPE STRIPE ( 269760 55057 ) ( 269760 218183 )
      NEW M5 120 + SHAPE STRIPE ( 285960 2137 ) ( 285960 218183 ) ;
END SPECIALNETS

NETS 8 ;
    - apb_clk ( PIN apb_clk ) ( entry_apb_clk3 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( entry_core_clk1 A ) + USE SIGNAL ;
    - rx_pclk ( PIN rx_pclk ) ( entry_rx_pclk2 A ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( entry_scan_clk4 A ) + USE SIGNAL ;
    - entry_apb_clk4 ( entry_apb_clk3 Y ) ( _120391_ C2 ) ( _120391_ B2 ) + USE SIGNAL ;
    - entry_core_clk2 ( entry_core_clk1 Y ) ( _120389_ C2 ) ( _120389_ B2 ) + USE SIGNAL ;
    - entry_rx_pclk3 ( entry_rx_pclk2 Y ) ( _120390_ C2 ) ( _120390_ B2 ) + USE SIGNAL ;
    - entry_scan_clk5 ( entry_scan_clk4 Y ) ( _120391_ C1 ) ( _120391_ A2 ) ( _120390_ C1 ) ( _120390_ A2 ) ( _120389_ C1 ) ( _120389_ A2 ) + USE SIGNAL ;
END NETS

END DESIGN
