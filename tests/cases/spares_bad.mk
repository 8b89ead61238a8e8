# Spare settings for the layout with planted spare faults: two verdict groups and one APB group
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SPARE_GROUPS ?= verdict:u_verdict.:2 apb:u_apb.:1
export SPARE_DATAPATH ?= u_apb.rd_data*
export SPARE_TIE_CELL ?= TIELOx1_ASAP7_75t_R
export SPARE_CELL_SUFFIX ?= _ASAP7_75t_R
export SPARE_LOGIC ?= nand2_0:NAND2xp5 nand2_1:NAND2xp5 nor2_0:NOR2xp33 nor2_1:NOR2xp33 inv_0:INVx1 inv_1:INVx1 ao22:AO22x1
export SPARE_CELLS ?= $(SPARE_LOGIC) xor2:XOR2xp5 xnor2:XNOR2xp5 buf:BUFx2 dff:DFFHQNx1
