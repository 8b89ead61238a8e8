# Scheduled offsets of the clock script

source [file join [file dirname [info script]] .. flow clock_tools.tcl]

# Take the table from flow/cts.tcl, so that the reports read the offsets that the build made and the
# table stands in one place
set clock_script [open [file join [file dirname [info script]] .. flow cts.tcl]]
set text [read $clock_script]
close $clock_script
set first [string first "\nset offsets " $text]
if {$first < 0} {
  error "flow/cts.tcl has no table of offsets"
}
set last [string first "\n" $text [expr {$first + 1}]]
while {![info complete [string range $text $first $last]]} {
  set last [string first "\n" $text [expr {$last + 1}]]
}
eval [string range $text $first $last]

# Sinks of an offset group, as pins of the timer
proc offset_sinks {row} {
  eval [lindex $row 2]
}

# Time the routed database as extracted, in the functional mode as sign-off reads it. A database from
# the clock stage, before routing, is timed on placement estimates where CLOCK_REPORT_ESTIMATE is set.
proc time_routed {} {
  set ::clock_tree_built 1
  if {[info exists ::env(CLOCK_REPORT_ESTIMATE)] && $::env(CLOCK_REPORT_ESTIMATE)} {
    set wires {
      set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
      estimate_parasitics -placement
    }
  } else {
    set wires {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing}
  }
  load_timing $wires
  uplevel #0 $wires
}
