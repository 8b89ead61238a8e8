# Placed congestion report

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_3_place

# Route globally once, to see where the placement crowds the tracks; nothing is saved
routing_layers
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
