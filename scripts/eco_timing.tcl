# Clock arrivals and touched paths of an ECO

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow clock_tools.tcl]
source [file join [file dirname [info script]] offset_table.tcl]

set database $::env(ECO_TIMING_DB)
set mode $::env(ECO_TIMING_MODE)
set out $::env(ECO_TIMING_OUT)
read_db $database
puts "loaded $database"
if {$mode eq "shift"} {
  set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
}
time_routed

# Arrival of every clock sink, macros and clock gates included, at SS and FF
set arrivals [open $out.arrivals.tsv w]
set sinks 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    puts $arrivals "[get_full_name $pin]\t$clock\t[format %.3f [arrival $pin ss]]\t[format %.3f [arrival $pin ff]]"
    incr sinks
  }
}
close $arrivals
puts "clock arrivals of $sinks sinks in mode $mode written to $out.arrivals.tsv"

# Worst setup and hold through each touched net, at both corners
proc worst_slack {arguments} {
  with_output_to_variable text [list report_checks {*}$arguments -format end -digits 2]
  if {[regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return none
}

set slacks [open $out.touched.tsv w]
puts $slacks "net\tsetup_ss\thold_ss\tsetup_ff\thold_ff"
set net_file [open $::env(ECO_TIMING_NETS)]
foreach name [split [read $net_file] "\n"] {
  if {$name eq "" || [get_nets -quiet $name] eq ""} continue
  set row [list $name]
  foreach scene {ss ff} {
    lappend row [worst_slack [list -through [get_nets $name] -path_delay max -scene $scene]]
    lappend row [worst_slack [list -through [get_nets $name] -path_delay min -scene $scene]]
  }
  lassign $row net setup_ss hold_ss setup_ff hold_ff
  puts $slacks [join [list $net $setup_ss $hold_ss $setup_ff $hold_ff] "\t"]
}
close $net_file
close $slacks
puts "touched paths written to $out.touched.tsv"

# Hold into the NAK_TIMEOUT register's bit 0, whose OR gate the change keeps in the path
set nak_pin [get_pins {u_apb.nak_reg[0]$_DFFE_PP_/D}]
foreach scene {ff ss} {
  puts "hold to u_apb.nak_reg\[0\]/D at [string toupper $scene] in mode $mode:\
    [worst_slack [list -to $nak_pin -path_delay min -scene $scene]] ps"
}
report_checks -to $nak_pin -path_delay min -scene ff -digits 1
