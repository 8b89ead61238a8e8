# Global route

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_cts
set ::clock_tree_built 1
load_timing {estimate_parasitics -placement}
unset_case_analysis [get_ports scan_en]

# Route signals on M2 to M7 and clocks from M4, and stop on any overflow
routing_layers
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt -verbose

# Repair on the global routes: slew and load, the nets of ports under case analysis too, then setup
# at SS and hold at both corners
estimate_parasitics -global_routing
repair_design -case_ports
set setup_options {}
if {$::env(GRT_SETUP_NO_BUFFERS)} {
  lappend setup_options -skip_buffering
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$setup_options
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
set_dont_use $::env(HOLD_CELLS)

# Legalize the changed cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion_repaired.rpt

# Check antennas on the global routes. The ASAP7 LEFs state no antenna rules and no diode cell,
# so there is nothing for repair_antennas to cure.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage 5_2_grt
