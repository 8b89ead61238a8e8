# Floorplan with planted faults for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222048 289440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4032 BY 1 STEP 54 0 ;
ROW ROW_1055 asap7sc7p5t 2160 287010 FS DO 4032 BY 1 STEP 54 0 ;

COMPONENTS 24 ;
    - g_lane\[0\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 6480 ) FN ;
    - g_lane\[10\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 183600 ) FN ;
    - g_lane\[11\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 183600 ) FN ;
    - g_lane\[12\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 220320 ) FN ;
    - g_lane\[13\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 220320 ) FN ;
    - g_lane\[14\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 254880 ) FN ;
    - g_lane\[15\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 254880 ) FN ;
    - g_lane\[1\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 6480 ) FN ;
    - g_lane\[2\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 41040 ) FN ;
    - g_lane\[3\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 41040 ) N ;
    - g_lane\[4\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 77760 ) FN ;
    - g_lane\[5\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 77760 ) FN ;
    - g_lane\[6\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 112320 ) FN ;
    - g_lane\[7\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 112320 ) FN ;
    - g_lane\[8\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 26352 149040 ) FN ;
    - g_lane\[9\].u_deskew_ram.u_ram fakeregfile_64x64 + FIXED ( 44928 149040 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[0\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 120960 15120 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[1\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 120960 86400 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[2\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 120960 157680 ) FN ;
    - u_hold_buffer.g_bank\[0\].g_group\[3\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 120960 228960 ) FN ;
    - u_hold_buffer.g_bank\[1\].g_group\[0\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 174528 15120 ) N ;
    - u_hold_buffer.g_bank\[1\].g_group\[1\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 174528 86400 ) N ;
    - u_hold_buffer.g_bank\[1\].g_group\[2\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 174528 228960 ) N ;
    - u_hold_buffer.g_bank\[1\].g_group\[3\].u_hold_ram.u_ram fakeram7_64x256 + FIXED ( 174528 157680 ) N ;
END COMPONENTS

PINS 24 ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 56892 289398 ) N ;
    - arb_data[0] + NET arb_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 2316 ) N ;
    - arb_data[1] + NET arb_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 2556 ) N ;
    - arb_data[2] + NET arb_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 2844 ) N ;
    - arb_data[3] + NET arb_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 3132 ) N ;
    - arb_data[4] + NET arb_data[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 3372 ) N ;
    - arb_data[5] + NET arb_data[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 3660 ) N ;
    - arb_data[6] + NET arb_data[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 3948 ) N ;
    - arb_data[7] + NET arb_data[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 4188 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 112092 289398 ) N ;
    - pipe_rx_data[0] + NET pipe_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2316 ) N ;
    - pipe_rx_data[1] + NET pipe_rx_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2556 ) N ;
    - pipe_rx_data[2] + NET pipe_rx_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2844 ) N ;
    - pipe_rx_data[3] + NET pipe_rx_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 3132 ) N ;
    - pipe_rx_data[4] + NET pipe_rx_data[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 3372 ) N ;
    - pipe_rx_data[5] + NET pipe_rx_data[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 222006 3660 ) N ;
    - pipe_rx_data[6] + NET pipe_rx_data[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 3948 ) N ;
    - pipe_rx_data[7] + NET pipe_rx_data[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 4236 ) N ;
    - pipe_rx_valid[0] + NET pipe_rx_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 19788 ) N ;
    - rx_pclk + NET rx_pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 144588 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 111036 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 15852 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 21468 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 116604 42 ) N ;
END PINS

END DESIGN
