# Detailed route

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_3_shift_hold
set ::clock_tree_built 1
load_timing {routing_layers; estimate_parasitics -global_routing}
unset_case_analysis [get_ports scan_en]
routing_layers

# Stop ahead of the long step if the global routes miss setup by far, which detailed routing would not
# mend
estimate_parasitics -global_routing
set setup [sta::worst_slack -max -scene ss]
puts [format "global routes: worst setup %.1f ps at SS" $setup]
if {$setup < $::env(ROUTE_SETUP_FLOOR)} {
  error "setup misses by [format %.1f [expr {-$setup}]] ps on the global routes; repair before detailed routing"
}

# Route on the global routes' guides, signals no higher than M7
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt

save_stage 5_4_route
