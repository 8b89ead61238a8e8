# Layout settings with a planted fault: signals allowed up to M8
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export CORE_UTILIZATION ?= 47
export CORE_ASPECT_RATIO ?= 1.3
export MACRO_PIN_HALO ?= 3.0
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export PDN_PIN_LAYER ?= M9
export SCAN_CHAINS ?= 16
export SYNC_FIRST_STAGE ?= _sync.stage[0]
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M8
