# Routed shift hold ECO

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_5_eco

# Time the shift mode on the routed wires as extracted
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
load_timing [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing]
routing_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set hold [expr {min([sta::worst_slack -min -scene ff], [sta::worst_slack -min -scene ss])}]
puts [format "routed shift: worst hold %.1f ps" $hold]

# Repair slew and load in shift, where the scan nets that the functional mode holds at 0 switch, then
# pad only the ends that miss the hold margin, and route the touched nets again in place. Shift setup
# has several ns to spare, and the functional mode times these paths with more than the hold cells take.
# The margin is wider than the functional ECO's, because sign-off's extraction has read shift hold up to
# 9 ps worse than this session's.
global_route -start_incremental
repair_design
if {$hold < $::env(ECO_SHIFT_HOLD_MARGIN)} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -hold_missed_only
  set_dont_use $::env(HOLD_CELLS)
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_shift_drc.rpt -verbose 1
global_connect
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set hold [expr {min([sta::worst_slack -min -scene ff], [sta::worst_slack -min -scene ss])}]
puts [format "after the ECO: worst shift hold %.1f ps" $hold]

save_stage 5_6_eco_shift
