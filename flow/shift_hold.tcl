# Shift hold

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_2_grt

# Time the shift mode on the global routes, in which scan_clk drives every tree through the test
# clock muxes
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
load_timing {routing_layers; estimate_parasitics -global_routing}
routing_layers
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# Repair what misses hold in shift alone: the chain heads behind scan_in and what is left between
# the domains
global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
set_dont_use $::env(HOLD_CELLS)

# Repair slew and load in shift too, where the scan nets switch; sizing for hold may have slowed them
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion_shift.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_design_area
save_stage 5_3_shift_hold
