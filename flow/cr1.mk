# Layout settings of frx-cr1, ahead of config.mk

# Design and inputs
# The patched sources synthesized afresh, on frx's outline, pins, floorplan and clock entry
export SYNTH_NETLIST_FILES ?= build/cr1/synth/frx.v
export RESULTS_DIR ?= build/cr1/flow
export REPORTS_DIR ?= build/cr1/flow/reports
export LOG_DIR ?= build/cr1/flow/logs

# Picture
export IMAGE_DEF ?= build/cr1/flow/4_3_place.def
export IMAGE_PNG ?= build/cr1/flow/frx_cr1_placed.png
