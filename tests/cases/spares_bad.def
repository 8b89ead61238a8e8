# Spare groups with planted faults for the spare check: spare_verdict_01_nand2_1/B is left untied,
# spare_verdict_02_buf drives a register and spare_apb_01 has no xor2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 30240 20250 ) ;

COMPONENTS 40 ;
    - spare_verdict_01_tie TIELOx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - spare_verdict_01_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2322 2700 ) N ;
    - spare_verdict_01_nand2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - spare_verdict_01_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 2754 2700 ) N ;
    - spare_verdict_01_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 2970 2700 ) N ;
    - spare_verdict_01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 3186 2700 ) N ;
    - spare_verdict_01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 3348 2700 ) N ;
    - spare_verdict_01_ao22 AO22x1_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - spare_verdict_01_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 3996 2700 ) N ;
    - spare_verdict_01_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
    - spare_verdict_01_buf BUFx2_ASAP7_75t_R + PLACED ( 2646 2970 ) FS ;
    - spare_verdict_01_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 2916 2970 ) FS ;
    - spare_verdict_02_tie TIELOx1_ASAP7_75t_R + PLACED ( 12960 2700 ) N ;
    - spare_verdict_02_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 13122 2700 ) N ;
    - spare_verdict_02_nand2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 13338 2700 ) N ;
    - spare_verdict_02_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 13554 2700 ) N ;
    - spare_verdict_02_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 13770 2700 ) N ;
    - spare_verdict_02_inv_0 INVx1_ASAP7_75t_R + PLACED ( 13986 2700 ) N ;
    - spare_verdict_02_inv_1 INVx1_ASAP7_75t_R + PLACED ( 14148 2700 ) N ;
    - spare_verdict_02_ao22 AO22x1_ASAP7_75t_R + PLACED ( 14310 2700 ) N ;
    - spare_verdict_02_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 14796 2700 ) N ;
    - spare_verdict_02_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 12960 2970 ) FS ;
    - spare_verdict_02_buf BUFx2_ASAP7_75t_R + PLACED ( 13446 2970 ) FS ;
    - spare_verdict_02_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 13716 2970 ) FS ;
    - spare_apb_01_tie TIELOx1_ASAP7_75t_R + PLACED ( 22032 10800 ) N ;
    - spare_apb_01_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 22194 10800 ) N ;
    - spare_apb_01_nand2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 22410 10800 ) N ;
    - spare_apb_01_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 22626 10800 ) N ;
    - spare_apb_01_nor2_1 NOR2xp33_ASAP7_75t_R + PLACED ( 22842 10800 ) N ;
    - spare_apb_01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 23058 10800 ) N ;
    - spare_apb_01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 23220 10800 ) N ;
    - spare_apb_01_ao22 AO22x1_ASAP7_75t_R + PLACED ( 23382 10800 ) N ;
    - spare_apb_01_xnor2 XNOR2xp5_ASAP7_75t_R + PLACED ( 23868 10800 ) N ;
    - spare_apb_01_buf BUFx2_ASAP7_75t_R + PLACED ( 22032 11070 ) FS ;
    - spare_apb_01_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 22302 11070 ) FS ;
    - u_verdict.state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
    - u_verdict.state_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - u_verdict.count_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 13500 4860 ) N ;
    - u_apb.ctrl_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 23220 12150 ) N ;
    - u_apb.rd_data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 8640 15660 ) N ;
END COMPONENTS

NETS 4 ;
    - spare_verdict_01_lo
      ( spare_verdict_01_tie L ) ( spare_verdict_01_nand2_0 A ) ( spare_verdict_01_nand2_0 B ) ( spare_verdict_01_nand2_1 A )
      ( spare_verdict_01_nor2_0 A ) ( spare_verdict_01_nor2_0 B ) ( spare_verdict_01_nor2_1 A ) ( spare_verdict_01_nor2_1 B )
      ( spare_verdict_01_inv_0 A ) ( spare_verdict_01_inv_1 A ) ( spare_verdict_01_ao22 A1 ) ( spare_verdict_01_ao22 A2 )
      ( spare_verdict_01_ao22 B1 ) ( spare_verdict_01_ao22 B2 ) ( spare_verdict_01_xor2 A ) ( spare_verdict_01_xor2 B )
      ( spare_verdict_01_xnor2 A ) ( spare_verdict_01_xnor2 B ) ( spare_verdict_01_buf A ) ( spare_verdict_01_dff CLK )
      ( spare_verdict_01_dff D ) + USE SIGNAL ;
    - spare_verdict_02_lo
      ( spare_verdict_02_tie L ) ( spare_verdict_02_nand2_0 A ) ( spare_verdict_02_nand2_0 B ) ( spare_verdict_02_nand2_1 A )
      ( spare_verdict_02_nand2_1 B ) ( spare_verdict_02_nor2_0 A ) ( spare_verdict_02_nor2_0 B ) ( spare_verdict_02_nor2_1 A )
      ( spare_verdict_02_nor2_1 B ) ( spare_verdict_02_inv_0 A ) ( spare_verdict_02_inv_1 A ) ( spare_verdict_02_ao22 A1 )
      ( spare_verdict_02_ao22 A2 ) ( spare_verdict_02_ao22 B1 ) ( spare_verdict_02_ao22 B2 ) ( spare_verdict_02_xor2 A )
      ( spare_verdict_02_xor2 B ) ( spare_verdict_02_xnor2 A ) ( spare_verdict_02_xnor2 B ) ( spare_verdict_02_buf A )
      ( spare_verdict_02_dff CLK ) ( spare_verdict_02_dff D ) + USE SIGNAL ;
    - spare_apb_01_lo
      ( spare_apb_01_tie L ) ( spare_apb_01_nand2_0 A ) ( spare_apb_01_nand2_0 B ) ( spare_apb_01_nand2_1 A )
      ( spare_apb_01_nand2_1 B ) ( spare_apb_01_nor2_0 A ) ( spare_apb_01_nor2_0 B ) ( spare_apb_01_nor2_1 A )
      ( spare_apb_01_nor2_1 B ) ( spare_apb_01_inv_0 A ) ( spare_apb_01_inv_1 A ) ( spare_apb_01_ao22 A1 )
      ( spare_apb_01_ao22 A2 ) ( spare_apb_01_ao22 B1 ) ( spare_apb_01_ao22 B2 ) ( spare_apb_01_xnor2 A )
      ( spare_apb_01_xnor2 B ) ( spare_apb_01_buf A ) ( spare_apb_01_dff CLK ) ( spare_apb_01_dff D ) + USE SIGNAL ;
    - u_verdict.count_next\[0\]
      ( spare_verdict_02_buf Y ) ( u_verdict.count_reg\[0\] D ) + USE SIGNAL ;
END NETS

END DESIGN
