# XOR and XNOR arcs at FF

source [file join [file dirname [info script]] .. flow settings.tcl]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set database $::env(FF_ARCS_DB)
set spef $::env(FF_ARCS_SPEF)
set corners $::env(FF_ARCS_CORNERS)
set out $::env(FF_ARCS_OUT)
set_thread_count $::env(NUM_CORES)

# Read the libraries in the order given. One corner is read plainly, as the hand-off views and sign-off
# read it; several are read as flow/setup.tcl reads them, and the first becomes the linked library.
set multi [expr {[llength $corners] > 1}]
if {$multi} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {ss SS ff FF} $corner]
  set corner_option [expr {$multi ? [list -corner $corner] : {}}]
  foreach vt {R L SL} {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
                            SIMPLE 211120.lib.gz} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$suffix
    }
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}
puts "libraries read for corners $corners"

read_db $database
puts "loaded $database"

# Time the functional mode on the extracted wires
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef
puts "read $spef"

# Scene options for FF and, where read, SS
proc scene {corner} {
  if {$::multi} {
    return [list -scene $corner]
  }
  return {}
}
set ff [scene ff]

# Whole-block figures
foreach corner $corners {
  puts [format "worst slack at %s: setup %.2f ps, hold %.2f ps" $corner \
    [sta::worst_slack -max {*}[scene $corner]] [sta::worst_slack -min {*}[scene $corner]]]
}

# Collect the XOR and XNOR instances
set gates [get_cells -quiet -filter {ref_name =~ X*OR2*}]
if {[llength $gates] == 0} {
  error "no XOR or XNOR instance in $database"
}

# Record each input's hold slack and its arcs to Y. The edge delays are the least and the largest
# over every corner read, and a pin's slack is the least over them.
set table [open $out.pins.tsv w]
puts $table [join {instance cell pin arc_sets senses slack_min slack_min_rise slack_min_fall
  delay_min_rise delay_min_fall delay_max_rise delay_max_fall} "\t"]
set half_pins {A {} B {}}
set untimed 0
set arcless 0
foreach gate $gates {
  set name [get_full_name $gate]
  set cell [get_property $gate ref_name]
  foreach input {A B} {
    set pin [get_pins $name/$input]
    set edges [get_timing_edges -from $pin -to [get_pins $name/Y]]
    if {[llength $edges] == 0} {
      incr arcless
    }
    set senses {}
    set delays {}
    foreach field {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
      set values [lmap edge $edges {get_property $edge $field}]
      lappend delays [expr {[llength $values] ? [format %.3f [tcl::mathfunc::[string range $field 6 8] {*}$values]] : "none"}]
    }
    foreach edge $edges {
      lappend senses [get_property $edge sense]
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr untimed
    }
    puts $table [join [list $name $cell $input [llength $edges] [join $senses ,] $slack \
      [get_property $pin slack_min_rise] [get_property $pin slack_min_fall] {*}$delays] "\t"]
    if {[string match X*OR2xp5_ASAP7_75t_R $cell]} {
      dict lappend half_pins $input $pin
    }
  }
}
close $table
puts "[llength $gates] XOR and XNOR instances, $untimed inputs without hold slack, $arcless inputs without an arc to Y"
puts "pins written to $out.pins.tsv"

# Worst hold endpoints through the RVT half-drive gates' A and B pins at FF, with one full path each.
# Only the RVT gates take their FF arcs from the newer SIMPLE library.
foreach input {A B} {
  puts "worst hold through the RVT half-drive gates' $input pins at ff"
  report_checks -path_delay min -through [dict get $half_pins $input] {*}$ff -group_path_count 8 \
    -endpoint_path_count 1 -format end -digits 2
  report_checks -path_delay min -through [dict get $half_pins $input] {*}$ff -fields {slew cap} -digits 2
}

# Worst setup and hold through the same pins at SS, where read
if {"ss" in $corners} {
  foreach input {A B} {
    foreach {side label} {max setup min hold} {
      puts "worst $label through the RVT half-drive gates' $input pins at ss"
      report_checks -path_delay $side -through [dict get $half_pins $input] -scene ss -group_path_count 4 \
        -endpoint_path_count 1 -format end -digits 2
    }
  }
}

# Show the arcs of the gate on the worst path through A, and of any gates listed, at every corner read
set path [lindex [find_timing_paths -path_delay min -through [dict get $half_pins A] {*}$ff] 0]
set a_names [lmap pin [dict get $half_pins A] {get_full_name $pin}]
foreach point [get_property $path points] {
  set name [get_full_name [get_property $point pin]]
  if {[lsearch -exact $a_names $name] >= 0} {
    set worst [string range $name 0 end-2]
  }
}
set listed [expr {[info exists ::env(FF_ARCS_GATES)] ? [split [string trim $::env(FF_ARCS_GATES)]] : {}}]
foreach gate [concat [list $worst] $listed] {
  foreach corner $corners {
    foreach input {A B} {
      puts "arcs of $gate $input to Y at $corner"
      report_dcalc -from $gate/$input -to $gate/Y {*}[scene $corner] -digits 3
    }
  }
}
