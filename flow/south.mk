# Layout settings of frx-south, ahead of config.mk

# Design and inputs
export SYNTH_NETLIST_FILES ?= build/cr1/synth/frx.v
export RESULTS_DIR ?= build/south/flow
export REPORTS_DIR ?= build/south/flow/reports
export LOG_DIR ?= build/south/flow/logs

# Floorplan
# Core frozen at the first full build, at 47.0% of the netlist of that time and an aspect of 1.3:1
export CORE_ASPECT_RATIO ?= 0.769
export CORE_SIZE ?= 284.256 216.000
export LANE_EDGE ?= south
export SOUTH_BAND_HEIGHT ?= 22
export DESKEW_CHANNEL_WIDTH ?= 9
export HOLD_CHANNEL_WIDTH ?= 20
export OUTPUT_STRIP_WIDTH ?= 12
export CLOCK_ENTRY_EDGE ?= south

# M5 straps of the core grid: west edge of a VDD and VSS pair from the core's west edge, its width, pitch
export PIN_STRAP_TRACKS ?= 0.24 0.312 2.7

# Scan
export SCAN_PORT_EDGE ?= east
# At density 0.62, chain 6's strip ends 114 um behind its flop nearest the east edge (R38)
export SCAN_END_NEAR_EDGE ?= 1

# Clock tree: apb_clk's tree, which runs 215 um to the west edge, came out 16 ps earlier routed than
# placed while core_clk's came out 13 ps later (R19), so it is balanced 20 ps later at FF
export CTS_BALANCE_LEAD ?= apb_clk 20

# Port budgets: reference register picked on each stage's wires, as sign-off picks it on its SPEF
export PORT_REFERENCE_ON_WIRES ?= 1

# Placement: denser than frx's, which packs the datapath that spreads between the hold stacks and needs
# fewer slew buffers and hold cells (runs/, frx-south)
export PLACE_DENSITY ?= 0.62

# Global routes: sizing alone met the setup target there, and the buffering pass after it added about
# 500 cells for 6 ps (runs/, frx-south)
export GRT_SETUP_NO_BUFFERS ?= 1

# Picture
export IMAGE_DEF ?= build/south/flow/4_3_place.def
export IMAGE_PNG ?= build/south/flow/frx_south_placed.png
