# Metal-only ECO of change CR1

# Three sessions, chosen by ECO_STEP. patch: reconnect spares on the released database as the patch
# description says, and free the patch nets of their wires. route: route the patch nets alone, on a copy
# in which every other net is held as special wiring. final: read the spliced DEF back and write the
# views. The DEF steps between them are the project's own script.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)

# Nets whose pins change, for the router and the DEF steps
proc write_names {path names} {
  set out [open $path w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
}

if {$step eq "patch"} {
  load_stage 6_final
  set block [ord::get_db_block]

  # Read the patch description: instance, pin, net, reason
  set rows {}
  set patch_file [open $::env(ECO_PATCH)]
  foreach line [split [read $patch_file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign [split $line "\t"] inst_name pin_name net_name
    lappend rows [list $inst_name $pin_name $net_name]
  }
  close $patch_file

  # Reconnect each pin. Only a spare gains a driven output, and a pin of another cell may move only to a
  # net that a spare drives or to a spare's tie net.
  set touched {}
  set cut {}
  set spare_outputs {}
  foreach row $rows {
    lassign $row inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "patch names no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "patch names no pin $inst_name/$pin_name"
    }
    set spare [string match spare_* $inst_name]
    if {!$spare && ![$iterm isInputSignal]} {
      error "patch moves the output $inst_name/$pin_name of a cell that is no spare"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "new net $net_name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched [$old getName]
      lappend cut [$old getName]
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend touched $net_name
    if {$spare && [$iterm isOutputSignal]} {
      lappend spare_outputs $net_name
    }
    puts "$inst_name/$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
  }

  foreach row $rows {
    lassign $row inst_name pin_name net_name
    if {[string match spare_* $inst_name]} continue
    if {$net_name ni $spare_outputs && ![string match spare_*_lo $net_name]} {
      error "patch moves $inst_name/$pin_name to $net_name, which no spare drives"
    }
  }

  # Tie nets stay whole
  foreach net [$block getNets] {
    if {[string match spare_*_lo [$net getName]] || [string match tied_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Free the nets that lost a pin of their wires, so that no old branch reaches a pin of another net. A net
  # that only gains pins keeps its wires, and the router adds the branches to them.
  foreach name [lsort -unique $cut] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_names $eco_dir/patch_nets.txt $touched

  # Nets of the touched paths: the patch nets and the outputs of every patched cell
  set paths $touched
  foreach row $rows {
    set net [driven_net [$block findInst [lindex $row 0]]]
    if {$net ne "NULL"} {
      lappend paths [$net getName]
    }
  }
  write_names $eco_dir/path_nets.txt $paths
  write_def $eco_dir/patched.def
  puts "patched [llength $rows] pins on [llength [lsort -unique $touched]] nets"
}

if {$step eq "route"} {
  # Every net but the patch nets is special wiring here, which the router keeps as it stands
  read_def $eco_dir/held.def
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
  global_route -verbose
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 0
  write_def $eco_dir/routed.def
  puts "routed the patch nets up to $::env(ECO_TOP_LAYER)"
}

if {$step eq "final"} {
  read_def $eco_dir/6_final.def
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_lo [$net getName]] || [string match tied_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  write_db $eco_dir/6_final.odb
  write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $eco_dir/6_final.v
  puts "saved $eco_dir/6_final.odb and .v"

  # Parasitics of the routed wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco_dir/6_final.spef
  puts "saved $eco_dir/6_final.spef"

  # GDS merge as in the final stage
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set layouts {}
  foreach vt $vt_tags {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  foreach macro $macro_masters {
    lappend lefs $platform/lef/$macro.lef
  }
  exec $::env(KLAYOUT_CMD) -zz -rd in_def=$eco_dir/6_final.def -rd out_gds=$eco_dir/6_final.gds \
    -rd top=$::env(DESIGN_NAME) -rd tech=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd gds=$layouts \
    -rd allow_empty=$::env(GDS_ALLOW_EMPTY) -r [file join $flow_dir merge_gds.py] >@ stdout 2>@ stderr
}
