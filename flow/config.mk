# Layout settings

# Design and inputs
export DESIGN_NAME ?= frx
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST_FILES ?= build/synth/frx/frx.v
export SDC_FILE ?= constraints/frx_func.sdc
export RESULTS_DIR ?= build/flow
export REPORTS_DIR ?= build/flow/reports
export LOG_DIR ?= build/flow/logs
export NUM_CORES ?= 4

# Floorplan
export CORE_UTILIZATION ?= 47
export CORE_ASPECT_RATIO ?= 1.3
export CORE_MARGIN ?= 2.16
export WEST_BAND_WIDTH ?= 24
export DESKEW_CHANNEL_WIDTH ?= 10
export HOLD_CHANNEL_WIDTH ?= 20
export OUTPUT_STRIP_WIDTH ?= 12
export MACRO_ROWS_HALO_X ?= 1.08
export MACRO_ROWS_HALO_Y ?= 1.08
export MACRO_PIN_HALO ?= 3.0
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE ?= 25
export IO_PLACER_H ?= M4
export IO_PLACER_V ?= M5

# Power grid
export PDN_PIN_LAYER ?= M9

# Scan
export SCAN_CHAINS ?= 16
export SYNC_FIRST_STAGE ?= _sync.stage[0]

# Placement
export PLACE_DENSITY ?= 0.55
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# Picture
export IMAGE_DEF ?= build/flow/4_3_place.def
export IMAGE_PNG ?= build/flow/frx_placed.png
export IMAGE_RESOLUTION ?= 0.25
