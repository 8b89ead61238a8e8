# Placed timing report

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_3_place

# Read the constraints, counting every query that matches nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query real_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [real_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
load_timing
foreach query $queries {
  rename $query {}
  rename real_$query $query
}
estimate_parasitics -placement

# Worst and total negative slack by path group at one corner
proc slack_table {delay scene} {
  array set worst {}
  array set total {}
  array set failing {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set group [$path_end path_group]
    set worst($group) [get_property $path_end slack]
    set total($group) 0.0
    set failing($group) 0
  }
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set group [$path_end path_group]
    set total($group) [expr {$total($group) + [get_property $path_end slack]}]
    incr failing($group)
  }
  set lines {}
  foreach group [lsort [array names worst]] {
    lappend lines [format "%-6s %-4s %-14s %10.1f %12.1f %8d" $delay $scene $group $worst($group) \
      $total($group) $failing($group)]
  }
  return $lines
}

# Summary: setup at SS, hold at FF, in ps
set reports $::env(REPORTS_DIR)
set summary [open $reports/placed_summary.txt w]
puts $summary [format "%-6s %-4s %-14s %10s %12s %8s" check view group "WNS ps" "TNS ps" failing]
foreach line [concat [slack_table max ss] [slack_table min ff]] {
  puts $summary $line
}
close $summary
puts [read [open $reports/placed_summary.txt]]

# Worst paths of each group
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/placed_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 100 -format end -digits 1 \
  > $reports/placed_setup_ends.rpt

# Electrical limits and area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
report_design_area
report_design_area > $reports/placed_area.rpt

# Stop on constraints that match nothing and on endpoints that nothing times
check_setup -verbose > $reports/placed_check_setup.rpt
set check [open $reports/placed_check_setup.rpt]
set unconstrained 0
# The timer words a count of one in the singular: "There is 1 unconstrained endpoint."
regexp {There (?:is|are) (\d+) unconstrained endpoints?} [read $check] -> unconstrained
close $check
foreach query $unmatched {
  puts "matches nothing: $query"
}
if {[llength $unmatched] || $unconstrained} {
  error "[llength $unmatched] constraint queries match nothing, $unconstrained unconstrained endpoints"
}
