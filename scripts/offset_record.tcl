# Clock offset record

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] offset_table.tcl]

set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(OFFSET_RECORD_DB)]} {
  set database $::env(OFFSET_RECORD_DB)
}
set record_file doc/clock_offsets.rst
if {[info exists ::env(OFFSET_RECORD)]} {
  set record_file $::env(OFFSET_RECORD)
}
read_db $database
puts "loaded $database"
time_routed

# Name of a pin or register with its bit indices folded, so that a bus reads as one path
proc folded {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\$_[A-Z]+(_[A-Z]+)*_} $name {} name
  regsub {/(QN|Q|CLK|D|SI|SE)$} $name {} name
  return $name
}

# Paths through some pins and clocked by a clock at the given end, folded by start and end, with
# the worst slack of each check in ps and the starts and ends seen
proc path_table {through clock side} {
  set table {}
  foreach {check delay scene} $::checks {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -through $through \
                    -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_name [get_property $path ${side}_clock]] ne $clock} continue
      set start [folded [get_full_name [get_property $path startpoint]]]
      set end [folded [get_full_name [get_property $path endpoint]]]
      set key [list $start $end]
      set slack [get_property $path slack]
      if {![dict exists $table $key $check] || $slack < [dict get $table $key $check]} {
        dict set table $key $check $slack
      }
      set count [expr {[dict exists $table $key count_$check] ? [dict get $table $key count_$check] : 0}]
      dict set table $key count_$check [incr count]
      set start_object [start_object [get_property $path startpoint]]
      dict set table $key starts [get_full_name $start_object] $start_object
      dict set table $key ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  return $table
}

# Cell of a start pin, or the port itself
proc start_object {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return $pin
  }
  return $cell
}

# Name of a pin on its cell
proc pin_name {pin} {
  lindex [split [get_full_name $pin] /] end
}

# Checks of one kind at a pin, from any clock pin of its cell
proc has_check_arc {pin role} {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq $role} {
      return 1
    }
  }
  return 0
}

# Fill the checks that the search by endpoint left out, since it keeps one start for each end:
# time each start and end pair alone. What is still missing gets its reason.
proc complete_table {table clock side} {
  dict for {key entry} $table {
    set starts [dict values [dict get $entry starts]]
    set ends [dict values [dict get $entry ends]]
    set reasons {}
    foreach {check delay scene} $::checks {
      if {[dict exists $entry $check]} continue
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -from $starts -to $ends \
                      -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_name [get_property $path ${side}_clock]] ne $clock} continue
        set slack [get_property $path slack]
        if {![dict exists $entry $check] || $slack < [dict get $entry $check]} {
          dict set entry $check $slack
        }
      }
      if {[dict exists $entry $check]} continue
      set role [expr {$delay eq "max" ? "setup" : "hold"}]
      set pin [lindex $ends 0]
      if {[has_check_arc $pin $role]} {
        dict set reasons $role "no $role path at [string toupper $scene]"
      } else {
        dict set reasons $role "no $role arc at ``[pin_name $pin]``"
      }
    }
    dict set entry reasons [join [lsort -unique [dict values $reasons]] ", "]
    dict set table $key $entry
  }
  return $table
}

# Rows of the record's path table, the worst setup first
proc path_rows {table} {
  set ranked {}
  dict for {key checks} $table {
    lassign $key start end
    set count 0
    foreach check {setup_ss hold_ff} {
      if {[dict exists $checks count_$check]} {
        set count [expr {max($count, [dict get $checks count_$check])}]
      }
    }
    set cells [list "``$start``" "``$end``" $count]
    foreach check {setup_ss setup_ff hold_ff hold_ss} {
      lappend cells [expr {[dict exists $checks $check] ? [format %.1f [dict get $checks $check]] : "-"}]
    }
    lappend cells [expr {[dict exists $checks reasons] && [dict get $checks reasons] ne "" ? [dict get $checks reasons] : ""}]
    set order [expr {[dict exists $checks setup_ss] ? [dict get $checks setup_ss] : 1e9}]
    lappend ranked [list $order $cells]
  }
  lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}
}

# A table in reStructuredText list-table form
proc list_table {headers rows} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row [concat [list $headers] $rows] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  return $text
}

# Checks of the path tables: name, path delay, scene
set checks {setup_ss max ss setup_ff max ff hold_ff min ff hold_ss min ss}

# Arrivals of the registers of each clock, for the offsets' reference
set means {}
foreach clock [lsort -unique [lmap row $offsets {lindex $row 1}]] {
  set pins [register_clock_pins $clock]
  foreach scene {ss ff} {
    dict set means $clock $scene [pins_mean $pins $scene]
  }
}

# Why a side of an offset group has no path: an arc of the sinks' clock pin that would start or end one
proc no_paths_reason {pins side} {
  set roles [expr {$side eq "startpoint" ? {"Reg Clk to Q"} : {setup hold}}]
  foreach pin $pins {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in $roles} {
        return "though the sinks have timing arcs for it, so no path is timed"
      }
    }
  }
  set name [pin_name [lindex $pins 0]]
  expr {$side eq "startpoint" ? "because ``$name`` has no timing arc to an output" :
        "because no input has a timing check against ``$name``"}
}

set title "Clock offsets"
if {[info exists ::env(OFFSET_RECORD_TITLE)]} {
  set title $::env(OFFSET_RECORD_TITLE)
}
set rst "$title\n[string repeat = [string length $title]]\n\n"
append rst "Each scheduled offset clocks a group of sinks early, from a branch of its own at the test clock mux,\n"
append rst "so that the main tree is not delayed. The clock script holds the table of offsets and sizes each one\n"
append rst "at FF, where the RAMs' 50 ps input hold binds. This file is generated by scripts/offset_record.tcl\n"
append rst "(make signoff) from the routed database, with the wires as the flow extracts them, in the functional\n"
append rst "mode. Do not edit it by hand. Before it rewrites the file, the script compares every number in it\n"
append rst "with the file as it stood and prints how many moved by more than 0.1, the rounding of the figures, so\n"
append rst "a rebuild from a clean checkout shows whether the record reproduces. Arrivals are taken midway\n"
append rst "between early and late, against the mean arrival at the clock's registers. The RAM timing views are\n"
append rst "typical only, so every slack below that involves a RAM is an estimate.\n\n"

set summary {}
foreach row $offsets {
  lassign $row name clock query value reason
  set pins [offset_sinks $row]
  set sinks "[llength $pins] ``[lindex [split [get_full_name [lindex $pins 0]] /] end]`` pins"
  set early_ff [expr {[dict get $means $clock ff] - [pins_mean $pins ff]}]
  set early_ss [expr {[dict get $means $clock ss] - [pins_mean $pins ss]}]
  lappend summary [list "``$name``" "``$clock``" $sinks $value [format %.1f $early_ff] [format %.1f $early_ss] $reason]
}
append rst "Offsets\n-------\n\n"
append rst [list_table {Offset Clock Sinks "Asked at FF (ps)" "Early at FF (ps)" "Early at SS (ps)" Reason} $summary]
append rst "\n"

append rst "Paths\n-----\n\n"
append rst "For each offset, the paths into its sinks are captured early, which takes setup slack and gives hold\n"
append rst "slack, and the paths out of them are launched early, the other way round. Slacks are in ps, setup\n"
append rst "with 30 ps and hold with 8 ps of uncertainty, buses folded into one row. Each pair of start and end\n"
append rst "is also timed alone, so that a check is missing only where the pair has none. The last column then\n"
append rst "says why: no timing arc checks the end pin, or no path is timed there in that corner.\n\n"
set headers {From To Paths "Setup SS" "Setup FF" "Hold FF" "Hold SS" "Why -"}
foreach row $offsets {
  lassign $row name clock query value reason
  set pins [offset_sinks $row]
  set cells [get_cells -of_objects $pins]
  set sink_names [lmap pin $pins {get_full_name $pin}]
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_full_name $pin] ni $sink_names} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  append rst "``$name``\n[string repeat ~ [expr {[string length $name] + 4}]]\n\n"
  foreach {side through words} [list endpoint $inputs "Into the sinks, captured early" \
                                   startpoint $outputs "Out of the sinks, launched early"] {
    set rows [path_rows [complete_table [path_table $through $clock $side] $clock $side]]
    if {[llength [lsearch -all -not -exact [lmap row $rows {lindex $row end}] ""]] == 0} {
      set rows [lmap row $rows {lrange $row 0 end-1}]
      set columns [lrange $headers 0 end-1]
    } else {
      set columns $headers
    }
    if {[llength $rows]} {
      append rst "$words:\n\n" [list_table $columns $rows] "\n"
    } else {
      append rst "$words: none on ``$clock``, [no_paths_reason $pins $side].\n\n"
    }
  }
  puts "recorded $name"
}

# Compare every number with the record as it stood
set previous_file $record_file
if {[info exists ::env(RECORD_PREVIOUS)]} {
  set previous_file $::env(RECORD_PREVIOUS)
}
if {[file exists $previous_file]} {
  set input [open $previous_file]
  set previous [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?} [read $input]]
  close $input
  set current [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?} $rst]
  if {[llength $previous] != [llength $current]} {
    puts "offset record compared with $previous_file: [llength $current] numbers against [llength $previous]"
  } else {
    set moved 0
    foreach old_value $previous new_value $current {
      if {abs([scan $new_value %f] - [scan $old_value %f]) > 0.1 + 1e-9} {
        incr moved
      }
    }
    puts "offset record compared with $previous_file: [llength $current] numbers, $moved moved by more than 0.1"
  }
} else {
  puts "offset record: no earlier $previous_file to compare with"
}

set record [open $record_file w]
puts -nonewline $record $rst
close $record
puts "saved $record_file"
