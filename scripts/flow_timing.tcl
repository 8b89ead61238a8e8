# Worst setup and hold of a routed layout as the flow times it

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] offset_table.tcl]

set database $::env(RESULTS_DIR)/6_final.odb
read_db $database
puts "loaded $database"

# Read the mode's constraints as sign-off does, with the wires as the flow extracts them
set mode $::env(FLOW_TIMING_MODE)
if {$mode eq "shift"} {
  set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
}
time_routed

# Report each check at each corner in ps
foreach scene {ss ff} {
  set setup [sta::worst_slack -max -scene $scene]
  set hold [sta::worst_slack -min -scene $scene]
  puts [format "flow timing %s %s: worst setup %.1f ps, worst hold %.1f ps" $mode $scene $setup $hold]
}
