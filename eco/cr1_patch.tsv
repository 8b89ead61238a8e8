# Change CR1 made on the spare cells of release 1.2: instance, pin, net, and why
# Timer off at NAK_TIMEOUT 0: a test of the core-clock NAK_TIMEOUT register for 0, a tree of spare NAND2,
# NOR2 and AO22 cells on the registers' inverted outputs, holds both inputs of the NOR ahead of the OR4 of
# the terms that block the timer's expiry at 0. The decrement's own borrow chain is no source, since it
# arrives 940 ps after the clock at SS, and the OR4's own inputs are no place for the gate, since their
# wires reach M7 and would be drawn again.
spare_apb_01_nand2_0	A	_015063_	NAK_TIMEOUT bit 0, the register's inverted output
spare_apb_01_nand2_0	B	_015070_	NAK_TIMEOUT bit 7, the register's inverted output
spare_apb_01_nand2_0	Y	cr1_zero_or2_0	bit 0 or bit 7 set
spare_apb_01_nand2_1	A	_015064_	NAK_TIMEOUT bit 1, the register's inverted output
spare_apb_01_nand2_1	B	_015067_	NAK_TIMEOUT bit 4, the register's inverted output
spare_apb_01_nand2_1	Y	cr1_zero_or2_1	bit 1 or bit 4 set
spare_verdict_03_nand2_0	A	_015065_	NAK_TIMEOUT bit 2, the register's inverted output
spare_verdict_03_nand2_0	B	_015068_	NAK_TIMEOUT bit 5, the register's inverted output
spare_verdict_03_nand2_0	Y	cr1_zero_or2_2	bit 2 or bit 5 set
spare_verdict_03_nand2_1	A	_015066_	NAK_TIMEOUT bit 3, the register's inverted output
spare_verdict_03_nand2_1	B	_015078_	NAK_TIMEOUT bit 15, the register's inverted output
spare_verdict_03_nand2_1	Y	cr1_zero_or2_3	bit 3 or bit 15 set
spare_apb_08_nand2_0	A	_015069_	NAK_TIMEOUT bit 6, the register's inverted output
spare_apb_08_nand2_0	B	_015075_	NAK_TIMEOUT bit 12, the register's inverted output
spare_apb_08_nand2_0	Y	cr1_zero_or2_4	bit 6 or bit 12 set
spare_apb_08_nand2_1	A	_015071_	NAK_TIMEOUT bit 8, the register's inverted output
spare_apb_08_nand2_1	B	_015072_	NAK_TIMEOUT bit 9, the register's inverted output
spare_apb_08_nand2_1	Y	cr1_zero_or2_5	bit 8 or bit 9 set
spare_apb_07_nand2_0	A	_015073_	NAK_TIMEOUT bit 10, the register's inverted output
spare_apb_07_nand2_0	B	_015074_	NAK_TIMEOUT bit 11, the register's inverted output
spare_apb_07_nand2_0	Y	cr1_zero_or2_6	bit 10 or bit 11 set
spare_apb_07_nand2_1	A	_015076_	NAK_TIMEOUT bit 13, the register's inverted output
spare_apb_07_nand2_1	B	_015077_	NAK_TIMEOUT bit 14, the register's inverted output
spare_apb_07_nand2_1	Y	cr1_zero_or2_7	bit 13 or bit 14 set
spare_apb_01_nor2_0	A	cr1_zero_or2_0
spare_apb_01_nor2_0	B	cr1_zero_or2_1
spare_apb_01_nor2_0	Y	cr1_zero_and4_0	four bits all clear
spare_verdict_03_nor2_0	A	cr1_zero_or2_2
spare_verdict_03_nor2_0	B	cr1_zero_or2_3
spare_verdict_03_nor2_0	Y	cr1_zero_and4_1	four bits all clear
spare_apb_08_nor2_0	A	cr1_zero_or2_4
spare_apb_08_nor2_0	B	cr1_zero_or2_5
spare_apb_08_nor2_0	Y	cr1_zero_and4_2	four bits all clear
spare_apb_07_nor2_0	A	cr1_zero_or2_6
spare_apb_07_nor2_0	B	cr1_zero_or2_7
spare_apb_07_nor2_0	Y	cr1_zero_and4_3	four bits all clear
spare_apb_05_nand2_0	A	cr1_zero_and4_0
spare_apb_05_nand2_0	B	cr1_zero_and4_1
spare_apb_05_nand2_0	Y	cr1_zero_or8_0	one of eight bits set
spare_apb_05_nand2_1	A	cr1_zero_and4_2
spare_apb_05_nand2_1	B	cr1_zero_and4_3
spare_apb_05_nand2_1	Y	cr1_zero_or8_1	one of eight bits set
spare_apb_08_ao22	A1	cr1_zero_or8_0	an OR of the two halves: each product takes one net twice
spare_apb_08_ao22	A2	cr1_zero_or8_0
spare_apb_08_ao22	B1	cr1_zero_or8_1
spare_apb_08_ao22	B2	cr1_zero_or8_1
spare_apb_08_ao22	Y	cr1_timer_on	NAK_TIMEOUT is not 0
spare_verdict_13_ao22	A1	_068145_	the timer compare term, ANDed with the timer being on
spare_verdict_13_ao22	A2	cr1_timer_on	B1 and B2 stay tied low
spare_verdict_13_ao22	Y	cr1_compare_gated
spare_apb_04_ao22	A1	net82186	the other input term of the same NOR, ANDed alike
spare_apb_04_ao22	A2	cr1_timer_on
spare_apb_04_ao22	Y	cr1_term_gated
remap83453	B	cr1_compare_gated	with both inputs 0 the NOR gives 1, so the OR4 of the terms that block an expiry gives 1
remap83453	A	cr1_term_gated
# A write of 0 stores 0: the zero-test input of the OR gate in the APB substitution is tied low
_152186_	B2	spare_apb_01_lo	zero-test input of the substitution, on the nearest spare tie
