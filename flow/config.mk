# Layout settings

# Design and inputs
export DESIGN_NAME ?= frx
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST_FILES ?= build/synth/frx/frx.v
export SDC_FILE ?= constraints/frx_func.sdc
export SHIFT_SDC_FILE ?= constraints/frx_shift.sdc
export RESULTS_DIR ?= build/flow
export REPORTS_DIR ?= build/flow/reports
export LOG_DIR ?= build/flow/logs
export NUM_CORES ?= 4

# Floorplan
export CORE_UTILIZATION ?= 47
export CORE_ASPECT_RATIO ?= 1.3
# Core frozen with the RTL at 47% of the netlist of that time; a smaller netlist keeps the outline and pins
export CORE_SIZE ?= 219.024 285.120
export CORE_MARGIN ?= 2.16
export LANE_EDGE ?= west
export WEST_BAND_WIDTH ?= 24
export DESKEW_CHANNEL_WIDTH ?= 10
export HOLD_CHANNEL_WIDTH ?= 20
export OUTPUT_STRIP_WIDTH ?= 12
export MACRO_ROWS_HALO_X ?= 1.08
export MACRO_ROWS_HALO_Y ?= 1.08
export MACRO_PIN_HALO ?= 3.0
export HOLD_STRIP_BLOCKAGE ?=
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE ?= 25
export IO_PLACER_H ?= M4
export IO_PLACER_V ?= M5
export PIN_STRAP_TRACKS ?=
export CLOCK_ENTRY_EDGE ?= west
export CLOCK_ENTRY_SPAN ?= 0.485 0.515
export ENTRY_BUF_CELL ?= BUFx4f_ASAP7_75t_L

# Power grid
export PDN_PIN_LAYER ?= M9

# Scan
export SCAN_CHAINS ?= 16
export SCAN_PORT_EDGE ?= south
# End each chain on its strip's flop nearest the scan edge after the first (1), or as the strip's far half ends (0)
export SCAN_END_NEAR_EDGE ?= 0
export SYNC_FIRST_STAGE ?= _sync.stage[0]

# Placement
export PLACE_DENSITY ?= 0.55
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
# Repair may size scan flops up. Held at x1, several thousand flop outputs each got a buffer instead.
# The half-drive XOR and XNOR gates, which synthesis takes for the CRC and FEC trees, stay usable.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_SL
export FREED_CELLS ?= XOR2xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_R XNOR2xp5_ASAP7_75t_L

# Spare cells: groups by region (name, register prefix, count) over the control registers, none over the
# wide data registers; each group is one tie cell and the cells of SPARE_CELLS
export SPARE_GROUPS ?= verdict:u_verdict.:14 hold:u_hold_buffer.:8 out:u_out.:4 apb:u_apb.:8 counters:u_counters.:8 deskew:u_deskew_read.:6
export SPARE_DATAPATH ?= u_out.*_data* u_hold_buffer.g_stream*.data* u_deskew_read.rd_data* *_sync.stage*
export SPARE_TIE_CELL ?= TIELOx1_ASAP7_75t_R
export SPARE_CELL_SUFFIX ?= _ASAP7_75t_R
export SPARE_LOGIC ?= nand2_0:NAND2xp5 nand2_1:NAND2xp5 nor2_0:NOR2xp33 nor2_1:NOR2xp33 inv_0:INVx1 inv_1:INVx1 ao22:AO22x1
export SPARE_CELLS ?= $(SPARE_LOGIC) xor2:XOR2xp5 xnor2:XNOR2xp5 buf:BUFx2 dff:DFFHQNx1

# Clock tree
export CTS_WIRE_LAYER ?= M5
export CTS_BUF_CELL ?= BUFx12_ASAP7_75t_SL
export CTS_BUF_LIST ?= BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF_CELL ?= BUFx24_ASAP7_75t_SL
export CTS_DELAY_CELL ?= BUFx12_ASAP7_75t_SL
export CTS_GATE_CELLS ?= ICGx*_ASAP7_75t_*
export CTS_CLUSTER_SIZE ?= 30
export CTS_MAX_SKEW ?= 60
export CTS_TAP_CELL ?= BUFx12_ASAP7_75t_SL
export CTS_BRANCH_CELLS ?= BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_BRANCH_SKEW ?= 20
export CTS_BRANCH_DISTANCE ?= 200
export CTS_OFFSET_TOLERANCE ?= 8
export CTS_BALANCE_TOLERANCE ?= 20
export CTS_BALANCE_LEAD ?=
export PORT_BUF_CELL ?= BUFx3_ASAP7_75t_L
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN ?= 10
# Setup repair on the global routes sizes and rebuilds logic without adding buffers (1), or may buffer (0)
export GRT_SETUP_NO_BUFFERS ?= 0
# Pick the port budgets' reference register with the stage's wires in (1), or ahead of them as frx does (0)
export PORT_REFERENCE_ON_WIRES ?= 0
# Hold repair takes the delay cells, which give more delay for their area than buffers
export HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
export ROUTE_SETUP_FLOOR ?= -50
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
export ECO_SHIFT_HOLD_MARGIN ?= 15

# Final views
export FILL_CELLS ?= FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export GDS_ALLOW_EMPTY ?= fake.*
export KLAYOUT_CMD ?= klayout

# Picture
export IMAGE_DEF ?= build/flow/4_3_place.def
export IMAGE_PNG ?= build/flow/frx_placed.png
export IMAGE_RESOLUTION ?= 0.25
