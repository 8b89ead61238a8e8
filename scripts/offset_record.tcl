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
# the worst slack of each check in ps
proc path_table {through clock side} {
  set table {}
  foreach {check delay scene} {setup_ss max ss setup_ff max ff hold_ff min ff hold_ss min ss} {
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
    }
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

# Arrivals of the registers of each clock, for the offsets' reference
set means {}
foreach clock [lsort -unique [lmap row $offsets {lindex $row 1}]] {
  set pins [register_clock_pins $clock]
  foreach scene {ss ff} {
    dict set means $clock $scene [pins_mean $pins $scene]
  }
}

set rst "Clock offsets\n=============\n\n"
append rst "Each scheduled offset clocks a group of sinks early, from a branch of its own at the test clock mux,\n"
append rst "so that the main tree is not delayed. The clock script holds the table of offsets and sizes each one\n"
append rst "at FF, where the RAMs' 50 ps input hold binds. This record is written by the offset record script\n"
append rst "from the routed database, with the wires as the flow extracts them, in the functional mode. Arrivals\n"
append rst "are taken midway between early and late, against the mean arrival at the clock's registers. The RAM\n"
append rst "timing views are typical only, so every slack below that involves a RAM is an estimate.\n\n"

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
append rst "with 30 ps and hold with 8 ps of uncertainty, buses folded into one row.\n\n"
set headers {From To Paths "Setup SS" "Setup FF" "Hold FF" "Hold SS"}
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
    set rows [path_rows [path_table $through $clock $side]]
    if {[llength $rows]} {
      append rst "$words:\n\n" [list_table $headers $rows] "\n"
    } else {
      append rst "$words: none on ``$clock``.\n\n"
    }
  }
  puts "recorded $name"
}

set record [open $record_file w]
puts -nonewline $record $rst
close $record
puts "saved $record_file"
