# First global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

# Give each tie load its own tie cell, rather than buffer trees behind shared ones
repair_tie_fanout

# Spread the cells by wire length alone, to give the scan stitch its flop places
global_placement -density $::env(PLACE_DENSITY)

save_stage 4_1_place_initial
