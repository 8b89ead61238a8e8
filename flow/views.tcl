# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
file mkdir $views

# Read the libraries of one corner alone, because with both loaded the fast model takes the slow
# clock-to-output
if {$step ne "abstract"} {
  set corner $::env(VIEWS_CORNER)
  set process [dict get {ss SS ff FF} $corner]
  set lib_dir $platform/lib/NLDM
  foreach vt {R L SL} {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
                            SIMPLE 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$suffix
    }
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }
}

read_db $::env(RESULTS_DIR)/6_final.odb
puts "loaded $::env(RESULTS_DIR)/6_final.odb"

# Time with the corner's parasitics and the built tree
proc load_parasitics {} {
  set ::clock_tree_built 1
  read_spef $::views/${::design}_$::corner.spef
}

# Rising clock arrival at a register's clock pin, midway between early and late, in ps
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Whether a clock gate lies anywhere up the clock path of a pin
proc behind_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [behind_clock_gate $input]} {
        return 1
      }
    }
  }
  return 0
}

switch $step {
  abstract {
    # Write the abstract: outline, pins, obstructions and the supply straps
    write_abstract_lef $views/$design.lef
    puts "saved $views/$design.lef"

    # Clear the obstructions off the pins. The block's own wire overlaps each pin on the pin's layer,
    # and the grown shapes merge every run of pins into one strip, so a top-level router finds no way
    # in. A second abstract without growth gives the exact metal along the edges.
    set exact $views/logs/${design}_exact.lef
    file mkdir [file dirname $exact]
    write_abstract_lef -bloat_factor 0 $exact
    exec python3 [file join [file dirname [info script]] .. scripts open_abstract_pins.py] \
      --tech $platform/lef/asap7_tech_1x_201209.lef --exact $exact $views/$design.lef >@ stdout
    file delete $exact

    # Copy the opened abstract with every signal pin under an obstruction, a planted fault for the
    # routing trial. The grown shapes of the first abstract covered frx's pins but left frx-south's open.
    file mkdir $views/planted
    exec python3 [file join [file dirname [info script]] .. scripts cover_abstract_pins.py] \
      $views/$design.lef $views/planted/${design}_covered.lef >@ stdout
  }

  parasitics {
    # Extract the routed wires. The platform's rules hold one model, so both corners get the same
    # extraction, each under its own name.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
    puts "saved $views/${design}_$corner.spef"
  }

  constraints {
    # Resolve the port budgets against this corner's clock arrival and write every value out
    load_parasitics
    set mode $::env(VIEWS_MODE)
    read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
    set sdc_file $views/${design}_${mode}_$corner.sdc
    set plant_reference [expr {[info exists ::env(VIEWS_GATED_REFERENCE)] && $::env(VIEWS_GATED_REFERENCE)}]
    if {$plant_reference} {
      # Put the reference below a clock gate, a planted fault for the read-back
      file mkdir $views/planted
      set sdc_file $views/planted/${design}_${mode}_${corner}_gated_reference.sdc
    }
    write_sdc $sdc_file
    puts "saved $sdc_file"

    # Move a port budget's reference off a gated register. OpenSTA passes no clock edge through a clock
    # gate whose test enable is held at 1, so in shift such a reference would leave every port untimed.
    # The planted fault moves it the other way, to the gated register of nearest arrival.
    set input [open $sdc_file]
    set text [read $input]
    close $input
    set replaced {}
    set names [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]
    foreach reference [lsort -unique $names] {
      regexp {\{([^\}]+)\}} $reference -> name
      set pin [get_pins $name]
      if {$mode ne "shift" || [behind_clock_gate [sta::sta_to_db_pin $pin]] == $plant_reference} continue
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set target [rising_arrival $pin]
      set best ""
      foreach candidate [register_clock_pins $clock] {
        if {[behind_clock_gate [sta::sta_to_db_pin $candidate]] != $plant_reference} continue
        set distance [expr {abs([rising_arrival $candidate] - $target)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "no register of $clock on the other side of the clock gates to take the reference from $name"
      }
      lappend replaced $reference "-reference_pin \[get_pins \{[get_full_name $best]\}\]"
      puts [format "reference %s moved %s the clock gates to %s, %.1f ps away" $name \
        [expr {$plant_reference ? "below" : "out of"}] [get_full_name $best] $best_distance]
    }
    set output [open $sdc_file w]
    puts -nonewline $output [string map $replaced $text]
    close $output
  }

  model {
    load_parasitics

    # Copy the functional constraints without set_driving_cell, which the model would count into every
    # arc from a clock port
    set source_sdc $views/${design}_func_$corner.sdc
    set model_sdc $views/model/${design}_func_$corner.sdc
    file mkdir $views/model
    set input [open $source_sdc]
    set output [open $model_sdc w]
    puts $output "# [file tail $source_sdc] without set_driving_cell, written by flow/views.tcl for the timing model"
    set command ""
    set dropped 0
    foreach line [split [read $input] "\n"] {
      append command $line "\n"
      if {[string index $line end] eq "\\" || ![info complete $command]} continue
      if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr dropped
      } else {
        puts -nonewline $output $command
      }
      set command ""
    }
    close $input
    close $output
    puts "saved $model_sdc, $dropped set_driving_cell commands left out"

    # Write the model of mode func at this corner
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "saved $views/${design}_$corner.lib"
  }

  default {
    error "unknown views step $step"
  }
}
