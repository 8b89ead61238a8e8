# Routed timing ECO

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_4_route
set ::clock_tree_built 1

# Time the routed wires as extracted
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

load_timing extract
unset_case_analysis [get_ports scan_en]
routing_layers

# Worst setup slack at SS and hold slack at both corners, in ps
proc worst_slacks {} {
  list [sta::worst_slack -max -scene ss] [expr {min([sta::worst_slack -min -scene ff], [sta::worst_slack -min -scene ss])}]
}

extract
lassign [worst_slacks] setup hold
puts [format "routed: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# Repair only what misses the ECO margins, which allow for the sign-off extraction. Hold cells
# go in first, sizing takes setup back, and every changed net is routed again in place.
if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)} {
  global_route -start_incremental
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
    set_dont_use $::env(HOLD_CELLS)
  }
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  global_connect
  extract
  lassign [worst_slacks] setup hold
  puts [format "after the ECO: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
}

save_stage 5_5_eco
