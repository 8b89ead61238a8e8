# Layout settings of frx-cr1, ahead of config.mk

# Design and inputs
# The patched sources synthesized afresh, on frx's outline, pins, floorplan and clock entry
export SYNTH_NETLIST_FILES ?= build/cr1/synth/frx.v
export RESULTS_DIR ?= build/cr1/flow
export REPORTS_DIR ?= build/cr1/flow/reports
export LOG_DIR ?= build/cr1/flow/logs

# Placement
# frx's density of 0.55 left 105,036 cells, 36 over the goal, with 876 hold cells more than frx (R30)
export PLACE_DENSITY ?= 0.62

# Scan
# Chain 4's strip ends in a column of write-address registers that placement keeps 120 um from the
# south edge (R33)
export SCAN_END_NEAR_EDGE ?= 1

# Picture
export IMAGE_DEF ?= build/cr1/flow/4_3_place.def
export IMAGE_PNG ?= build/cr1/flow/frx_cr1_placed.png
