# Read-back of the hand-off views

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set part $::env(READ_VIEWS)
set figures {}
set faults {}

proc figure {text} {
  lappend ::figures $text
}

proc fault {text} {
  lappend ::faults $text
}

# Print the figures and faults; any fault fails the session
proc finish {} {
  set title "read-back of the $::part views at $::corner"
  if {[info exists ::mode]} {
    set title "read-back of the $::mode constraints at $::corner"
  }
  puts $title
  foreach line $::figures {
    puts "  $line"
  }
  foreach line [lrange $::faults 0 19] {
    puts "read-back failed: $line"
  }
  if {[llength $::faults] > 20} {
    puts "read-back failed: [expr {[llength $::faults] - 20}] faults more"
  }
  if {[llength $::faults]} {
    exit 1
  }
  puts "read-back passed"
  exit 0
}

# Read one view; an error or a warning while reading it is a fault of the view
proc read_view {name args} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    fault "$name: $message"
    return 0
  }
  set warnings [regexp -all -line -inline {^\[WARNING [^\]]+\].*$} $text]
  if {[llength $warnings]} {
    fault "$name: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    return 0
  }
  return 1
}

# A file that must be there and not be empty
proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fault "missing or empty: $path"
    return 0
  }
  return 1
}

# Ports of the netlist's top module, as {direction msb lsb name}, and their bits
proc netlist_ports {path} {
  set ports {}
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $msb $lsb $name]
    }
  }
  close $input
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction msb lsb name
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Commands of an SDC file, continuation lines joined, comments left out
proc sdc_commands {path} {
  set input [open $path]
  set commands {}
  set command ""
  foreach line [split [read $input] "\n"] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    lappend commands [string trim [string map [list "\\\n" " "] $command]]
    set command ""
  }
  close $input
  if {$command ne ""} {
    lappend commands [string trim $command]
  }
  return $commands
}

# Read the platform's libraries of the corner
proc read_platform {} {
  set lib_dir $::platform/lib/NLDM
  set process [dict get {ss SS ff FF} $::corner]
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
                            SIMPLE 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$suffix
    }
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x256} {
    read_lef $::platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
  }
}

set netlist $views/$design.v
if {![need_file $netlist]} {
  finish
}
set ports [netlist_ports $netlist]
set bits [port_bits $ports]
figure "netlist: [llength $ports] ports, [dict size $bits] bits"
if {![llength $ports]} {
  fault "netlist $netlist: no ports in its header"
  finish
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

if {$part eq "block"} {
  # Check that every hand-off file is there
  set files [list $design.odb $design.def $design.gds $design.v $design.lef ${design}_$corner.lib \
               ${design}_$corner.spef ${design}_func_$corner.sdc ${design}_shift_$corner.sdc]
  set found 0
  foreach file $files {
    incr found [need_file $views/$file]
  }
  incr found [need_file doc/clock_offsets.rst]
  figure "files: $found of [expr {[llength $files] + 1}] present, the offset record included"

  # Take the outline from the routed DEF
  set input [open $views/$design.def]
  set die {}
  while {[gets $input line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
      break
    }
    if {[regexp {^\s*COMPONENTS\s} $line]} break
  }
  close $input

  # Read the abstract
  set lef $views/$design.lef
  if {[info exists ::env(VIEWS_LEF)]} {
    set lef $::env(VIEWS_LEF)
  }
  set master ""
  if {[need_file $lef] && [read_view "abstract $lef" read_lef $lef]} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fault "abstract: no macro $design"
      set master ""
    }
  }

  if {$master ne ""} {
    # Outline
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    figure "abstract: class [$master getType], outline $width x $height um"
    if {[$master getType] ne "BLOCK"} {
      fault "abstract: class [$master getType], not BLOCK"
    }
    if {![llength $die]} {
      fault "abstract: no DIEAREA in $views/$design.def to compare the outline with"
    } elseif {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
      fault "abstract: outline $width x $height um, the routed DEF's die [join $die { x }] um"
    }

    # Signal pins: each bit of the netlist, with shapes on the outline
    set layers {}
    set edges {}
    set supplies {}
    set seen {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      set boxes {}
      foreach mpin [$term getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$term getSigType] $boxes]
        continue
      }
      dict set seen $name 1
      if {![dict exists $bits $name]} {
        fault "abstract: pin $name is no port of the netlist"
      }
      if {![llength $boxes]} {
        fault "abstract: pin $name has no shape"
        continue
      }
      set sides {}
      foreach box $boxes {
        dict incr layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0} { dict set sides west 1 }
        if {[$box xMax] == [$master getWidth]} { dict set sides east 1 }
        if {[$box yMin] == 0} { dict set sides south 1 }
        if {[$box yMax] == [$master getHeight]} { dict set sides north 1 }
      }
      if {![dict size $sides]} {
        fault "abstract: pin $name lies inside the outline"
      }
      foreach side [dict keys $sides] {
        dict incr edges $side
      }
    }
    set missing {}
    foreach bit [dict keys $bits] {
      if {![dict exists $seen $bit]} {
        lappend missing $bit
      }
    }
    if {[llength $missing]} {
      fault "abstract: [llength $missing] ports of the netlist have no pin, the first [lindex $missing 0]"
    }
    figure "abstract: [dict size $seen] signal pins, shapes by layer [join [lsort -stride 2 $layers] { }], pins by edge [join $edges { }]"

    # Supply pins on the top straps
    set strap_layer $::env(PDN_PIN_LAYER)
    foreach type {POWER GROUND} {
      if {![llength [dict filter $supplies script {name value} {expr {[lindex $value 0] eq $type}}]]} {
        fault "abstract: no $type pin"
      }
    }
    dict for {name value} $supplies {
      lassign $value type boxes
      set straps 0
      foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $strap_layer} {
          incr straps
        }
      }
      figure "abstract: supply pin $name ($type), $straps shapes on $strap_layer of [llength $boxes]"
      if {!$straps} {
        fault "abstract: supply pin $name has no shape on $strap_layer"
      }
    }

    # Obstructions on every signal layer
    set blocked {}
    foreach box [$master getObstructions] {
      dict incr blocked [[$box getTechLayer] getName]
    }
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set routing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        set name [$layer getName]
        lappend routing "$name [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : 0}]"
        if {![dict exists $blocked $name]} {
          fault "abstract: no obstruction on $name"
        }
      }
    }
    figure "abstract: obstruction shapes [join $routing {, }], [llength [$master getObstructions]] in all"
  }

  # Read the timing model
  set model $views/${design}_$corner.lib
  if {[need_file $model] && [read_view "timing model $model" read_liberty $model] && $master ne ""} {
    # Link a wrapper that joins each port of the block to a port of its own
    set wrapper $views/logs/${design}_wrapper.v
    file mkdir [file dirname $wrapper]
    set output [open $wrapper w]
    puts $output "module ${design}_top ([join [lmap port $ports {lindex $port 3}] {, }]);"
    foreach port $ports {
      lassign $port direction msb lsb name
      puts $output "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
    }
    puts $output "  $design u_$design ([join [lmap port $ports {set name [lindex $port 3]; string cat .$name ( $name )}] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    if {[read_view "wrapper" link_design ${design}_top]} {
      set unmatched 0
      set pins [get_pins u_$design/*]
      foreach pin $pins {
        if {[$pin liberty_port] eq "NULL"} {
          incr unmatched
        }
      }
      set cell [lindex [get_lib_cells */$design] 0]
      figure "timing model: cell [get_full_name $cell], [llength $pins] pins linked, $unmatched without a timing port"
      if {$unmatched || [llength $pins] != [dict size $bits]} {
        fault "timing model: [llength $pins] pins linked for [dict size $bits] ports, $unmatched without a timing port"
      }

      # Arcs by role
      set roles {}
      foreach edge [join [get_timing_edges -of_objects [get_cells u_$design]]] {
        dict incr roles [$edge role]
      }
      figure "timing model: arcs [join [lmap {role count} $roles {string cat $role " " $count}] {, }]"
      foreach role {{Reg Clk to Q} setup hold} {
        if {![dict exists $roles $role]} {
          fault "timing model: no $role arcs"
        }
      }

      # Clocks of mode func, propagated through the model's tree, to the earliest and latest outputs
      foreach command [sdc_commands $views/${design}_func_$corner.sdc] {
        if {[regexp {^create_clock\s} $command]} {
          eval $command
        }
      }
      set_propagated_clock [all_clocks]
      foreach side {max min} {
        set ends [find_timing_paths -unconstrained -path_delay $side -to [all_outputs] -group_path_count 1]
        if {![llength $ends]} {
          fault "timing model: no $side path to an output"
          continue
        }
        set end [lindex $ends 0]
        set clock [get_name [get_property $end startpoint_clock]]
        set arrival [format %.1f [sta::time_sta_ui [$end data_arrival_time]]]
        figure "timing model: $side clock to output $arrival ps, $clock to [get_full_name [get_property $end endpoint]]"
      }
    }
  }
  finish
}

if {$part eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  set sdc $views/${design}_${mode}_$corner.sdc
  if {[info exists ::env(VIEWS_SDC)]} {
    set sdc $::env(VIEWS_SDC)
  }
  if {![need_file $sdc]} {
    finish
  }

  # Check that the constraints stand alone, every value written out
  set allowed {current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_port_fanout_number set_propagated_clock set_sense
    set_timing_derate set_units}
  set lookups {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports list all_clocks all_inputs
    all_outputs all_registers}
  set counts {}
  set unresolved {}
  foreach command [sdc_commands $sdc] {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    dict incr counts $name
    if {![info complete $command]} {
      lappend unresolved "unfinished $name"
    }
    if {$name ni $allowed} {
      lappend unresolved "command $name"
    }
    if {[string first "\{*\}" $command] >= 0} {
      lappend unresolved "expansion in $name"
    }
    set bare $command
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[string first "\$" $bare] >= 0} {
      lappend unresolved "variable in $name"
    }
    foreach {-> lookup} [regexp -all -inline {\[\s*([^\s\[\]]+)} $bare] {
      if {$lookup ni $lookups} {
        lappend unresolved "\[$lookup\] in $name"
      }
    }
  }
  figure "constraints: [join [lmap {name count} $counts {string cat $name " " $count}] {, }]"
  if {[llength $unresolved]} {
    set unresolved [lsort -unique $unresolved]
    fault "constraints $sdc do not stand alone: [join [lrange $unresolved 0 4] {, }]"
    finish
  }

  # Read the netlist, the parasitics and the constraints
  read_platform
  if {![read_view "netlist $netlist" read_verilog $netlist] || ![read_view "netlist $netlist" link_design $design]} {
    finish
  }
  figure "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
  set spef $views/${design}_$corner.spef
  if {![need_file $spef] || ![read_view "parasitics $spef" read_spef $spef]} {
    finish
  }

  # Drivers without parasitics: only those of nets without a load may stay so
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  regexp {Found (\d+) partially} $text -> partial
  set unannotated [regexp -all -inline -line {^ (\S+)$} $text]
  set loaded 0
  foreach {-> name} $unannotated {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      incr loaded
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {{} NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      incr loaded
    }
  }
  figure "parasitics: [expr {[llength $unannotated] / 2}] drivers unannotated, $loaded of them with a load, $partial partially"
  if {$loaded || $partial} {
    fault "parasitics $spef: $loaded loaded drivers unannotated, $partial partially"
  }
  if {![read_view "constraints $sdc" read_sdc $sdc]} {
    finish
  }
  figure "constraints: clocks [join [lmap clock [all_clocks] {get_name $clock}] { }]"

  # Each port budget's reference register must see a rising clock edge, or its ports go untimed
  set input [open $sdc]
  set names [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $input]]
  close $input
  set references [lsort -unique [lmap {-> name} $names {set name}]]
  set unclocked {}
  foreach name $references {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:[-0-9.]+} $text]} {
      lappend unclocked $name
    }
  }
  figure "constraints: [llength $references] reference registers, [llength $unclocked] of them without a rising clock edge"
  if {[llength $unclocked]} {
    fault "constraints $sdc: reference register without a rising clock edge: [join [lrange $unclocked 0 2] {, }]"
  }
  set from_inputs [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  figure "timing: [llength $from_inputs] endpoints timed from inputs, [llength $to_outputs] of [llength [all_outputs]] outputs timed"

  # Timing as the top level will see it
  foreach side {max min} check {setup hold} {
    set slack [sta::format_time [sta::worst_slack_cmd $side] 1]
    set tns [sta::format_time [sta::total_negative_slack_cmd $side] 1]
    set ends [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    figure "timing: $check worst slack $slack ps, total negative slack $tns ps, $ends failing endpoints"
  }
  finish
}

fault "unknown part $part"
finish
