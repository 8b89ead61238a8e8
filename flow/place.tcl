# Timing-driven placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_scan_stitch
load_timing

# Free scan_en, which the functional constraints hold at 0. Held, it makes every SI pin a load that
# nothing observes, and repair may then hang it on the inverted flop output. Free, the shift paths
# are timed in their own clock and keep their polarity.
unset_case_analysis [get_ports scan_en]

# Route on M2 to M7, clocks from M4
routing_layers

# Place again from the first placement, now weighted by timing and routes. The placer's own buffering,
# done while the cells still overlap, is dropped: kept, it strings thousands of small buffers on the
# wide register fanouts, which a setup repair on the spread cells below does without.
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0

# Free test_mode as well, so that its port and its nets to the muxes and the reset overrides are
# buffered like any other input, though either mode holds it constant
unset_case_analysis [get_ports test_mode]

# Put a buffer on every port that switches, then buffer long and heavy nets, scan_en among them.
# Its tree gets a fanout bound of 64, as for every net, since repair left it 65 pins on its widest
# nets otherwise.
buffer_ports
estimate_parasitics -placement
set_max_fanout 64 [current_design]
repair_design

# Repair setup on ideal clocks, with the margin of the later stages
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Put the spare groups over the control logic. They come after repair, which would leave them alone in
# any case, so that repair meets the design that it met before spares existed.
source [file join [file dirname [info script]] spare_cells.tcl]

# Legalize, and join the supplies of the new cells
detailed_placement
check_placement
global_connect

# Stop on a cell whose supply pin is left open
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are open"
}

report_design_area
save_stage 4_3_place
