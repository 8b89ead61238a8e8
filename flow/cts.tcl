# Clock tree and scheduled offsets

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
load_stage 4_3_place
load_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free scan_en as in placement, so that repair keeps every scan link on its flop output
unset_case_analysis [get_ports scan_en]
routing_layers

# Insertion budget of each clock at SS (ps)
set insertion_budget {core_clk 330 rx_pclk 350 apb_clk 350}

# Scheduled offsets. Each group is clocked early from a branch of its own at the mux, so the main tree
# is not delayed. The value is the offset at FF, where the RAMs' 50 ps input hold binds; buffer delays
# shrink there, so the offset is larger at SS.
# Name, clock, sinks, early offset at FF (ps), reason
set offsets {
  {deskew_rclk core_clk {macro_pins fakeregfile_64x64 rclk} 60
    "50 ps hold of the read address and enable at FF; the read data gain the time into the RD register"}
  {deskew_wclk rx_pclk {macro_pins fakeregfile_64x64 wclk} 50
    "50 ps hold of the write data, address and enable, which come straight from the lane write registers"}
  {hold_ram_clk core_clk {macro_pins fakeram7_64x256 clk} 50
    "50 ps hold of the write data and enables at FF; the read data gain the time into the output register"}
}

# Find each clock's test mux from its port
set muxes {}
set ports {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  dict set ports [get_name $clock] $port
  dict set muxes [get_name $clock] [clock_mux $port]
}

# Take the offset sinks off their clock nets until the main trees stand
set held {}
foreach row $offsets {
  lassign $row name clock query value reason
  set iterms [lmap pin [eval $query] {sta::sta_to_db_pin $pin}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  dict set held $name $iterms
  puts "offset $name: [llength $iterms] sinks off $clock"
}

# Give the muxes and the port buffers, which stand fixed at the clock entry since the floorplan, the
# tree cells' threshold voltage, and place each clock gate at the centre of its registers
set tree_vt [regsub {^.*(_[A-Z]+)$} $::env(CTS_BUF_CELL) {\1}]
foreach {clock mux} $muxes {
  set entry_cells [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend entry_cells [$driver getInst]
      }
    }
  }
  foreach inst [lsort -unique $entry_cells] {
    set master [regsub {_[A-Z]+$} [[$inst getMaster] getName] $tree_vt]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    puts "clock entry: [$inst getName] now $master"
  }
  foreach iterm [[driven_net $mux] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
      lassign [register_centre [driven_net $inst]] x y count
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      puts [format "  clock gate %s at (%.1f, %.1f) for %d registers" [$inst getName] [expr {$x / $dbu}] \
        [expr {$y / $dbu}] $count]
    }
  }
}

# Buffer the scan inputs beside their pins, since the functional constraints hold them at 0 and
# placement leaves them bare
foreach port [lmap port [get_ports scan_in*] {get_full_name $port}] {
  insert_buffer -buffer_cell $::env(PORT_BUF_CELL) -net [sta::db_to_sta_net [[$block findBTerm $port] getNet]] \
    -buffer_name input -net_name net -location [port_location $port]
}
detailed_placement

# Nets from the clock ports to the muxes, which the tree must leave alone
set skipped {}
foreach {clock mux} $muxes {
  lappend skipped [[[$block findBTerm [dict get $ports $clock]] getNet] getName]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend skipped [[$iterm getNet] getName]
    }
  }
}
set skipped [lsort -unique $skipped]

# Build the main trees from the muxes. Clock gates may be copied and sized here, which the placement's
# dont-use list bars.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_cts_config -skip_nets $skipped
unset_dont_use [concat $::env(CTS_BUF_LIST) $::env(CTS_TAP_CELL) $::env(CTS_BRANCH_CELLS) $::env(CTS_DELAY_CELL) \
  $::env(CTS_GATE_CELLS)]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF_CELL) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -clone_clock_gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Remember the root buffer of each main tree
set roots {}
foreach {clock mux} $muxes {
  foreach iterm [[driven_net $mux] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set roots $clock $iterm
    }
  }
}

# Hang each offset group on a tap of its own at the mux output. Its tree has one strong buffer for
# each RAM, whose clock pin loads 25 fF, and long steps, so that it reaches the RAMs in few stages.
set branches {}
foreach row $offsets {
  lassign $row name clock query value reason
  set mux [dict get $muxes $clock]
  set iterms [dict get $held $name]
  foreach iterm $iterms {
    $iterm connect [driven_net $mux]
  }
  set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
  set tap [insert_buffer -buffer_cell $::env(CTS_TAP_CELL) -load_pins $pins -buffer_name clkoffset_$name \
    -net_name clkoffset_$name -location [location $mux]]
  dict set branches $name [sta::sta_to_db_inst $tap]
}
clock_tree_synthesis -clk_nets [lmap tap [dict values $branches] {[driven_net $tap] getName}] \
  -buf_list $::env(CTS_BRANCH_CELLS) -root_buf $::env(CTS_TAP_CELL) -sink_clustering_size 1 \
  -max_skew $::env(CTS_BRANCH_SKEW) -distance_between_buffers $::env(CTS_BRANCH_DISTANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the main trees at FF to just under the latest one, which leaves the routed insertion room
# at SS. In scan shift scan_clk drives every tree, and the paths between the domains, which only the
# functional mode bounds by set_max_delay, need hold there.
set latest_mean 0.0
foreach clock [dict keys $muxes] {
  lassign [register_arrivals $clock ff] mean
  if {$mean > $latest_mean} {
    set latest_mean $mean
    set latest_clock $clock
  }
}
# A level may ask a clock to end later than that, where routing is known to take its tree away from
# the latest one
foreach clock [dict keys $muxes] {
  set added 0
  set step 0.0
  set target $latest_mean
  if {[dict exists $::env(CTS_BALANCE_LEAD) $clock]} {
    set target [expr {$latest_mean + [dict get $::env(CTS_BALANCE_LEAD) $clock]}]
  }
  while {$clock ne $latest_clock} {
    lassign [register_arrivals $clock ff] mean
    puts [format "balance %s: %.1f ps at FF against %.1f ps of %s, %d delay cells" $clock $mean $latest_mean \
      $latest_clock $added]
    if {$added} {
      set step [expr {$mean - $last}]
    }
    set last $mean
    if {$mean > $target - $::env(CTS_BALANCE_TOLERANCE) || $mean + $step > $target} break
    lassign [register_arrivals $clock ss] mean latest
    if {$latest + 2 * $::env(CTS_BALANCE_TOLERANCE) > [dict get $insertion_budget $clock]} {
      puts [format "balance %s: %.1f ps at SS leaves no room in the budget" $clock $latest]
      break
    }
    delay_before [dict get $roots $clock] ${clock}_balance
    incr added
    estimate_parasitics -placement
  }
}

# Size each offset at FF. A group that is too early gets delay cells behind its tap; one that is too
# late gets them ahead of its main tree, as long as that tree stays inside its insertion budget.
foreach row $offsets {
  lassign $row name clock query value reason
  set pins [lmap iterm [dict get $held $name] {sta::db_to_sta_pin $iterm}]
  set tap [dict get $branches $name]
  set step 0.0
  set last {}
  while 1 {
    lassign [register_arrivals $clock ff] mean
    set offset [expr {$mean - [pins_mean $pins ff]}]
    puts [format "offset %s: %.1f ps at FF, asked %d" $name $offset $value]
    if {$last ne ""} {
      set step [expr {abs($offset - $last)}]
    }
    set last $offset
    if {$offset > $value + max($step, $::env(CTS_OFFSET_TOLERANCE)) / 2.0} {
      delay_after $tap $name
    } elseif {$offset < $value - max($step, $::env(CTS_OFFSET_TOLERANCE)) / 2.0} {
      lassign [register_arrivals $clock ss] mean latest
      if {$latest + max($step, $::env(CTS_OFFSET_TOLERANCE)) * 1.6 > [dict get $insertion_budget $clock]} {
        puts [format "offset %s: %.1f ps at FF; %s at %.1f ps at SS has no room for more" $name $offset \
          $clock $latest]
        break
      }
      delay_before [dict get $roots $clock] ${clock}_root
    } else {
      break
    }
    estimate_parasitics -placement
  }
}

# Keep the offset branches as sized
set trunk {}
foreach {name tap} $branches {
  set cells [list $tap]
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set_dont_touch [sta::db_to_sta_inst $cell]
    set net [driven_net $cell]
    set_dont_touch [sta::db_to_sta_net $net]
    lappend trunk $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend cells [$iterm getInst]
      }
    }
  }
}

# Route the trunks at double width and spacing: each offset branch, and each main tree for three levels
# from its mux. They leave the entry toward the RAM columns beside the raw resets.
foreach {clock mux} $muxes {
  set nets [list [driven_net $mux]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      lappend trunk $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [driven_net $inst] ne "NULL"} {
          lappend next [driven_net $inst]
        }
      }
    }
    set nets $next
  }
}
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *2}
set trunk [lsort -unique $trunk]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk rule on [llength $trunk] nets"

detailed_placement

# Bar the tree's own cells from repair again
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(FREED_CELLS)

# Time the tree: port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
wires_ahead {estimate_parasitics -placement}
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach clock [dict keys $muxes] {
  foreach scene {ss ff} {
    lassign [register_arrivals $clock $scene] mean latest
    puts [format "%s at %s: registers' mean arrival %.1f ps, latest %.1f ps" $clock $scene $mean $latest]
  }
}
foreach row $offsets {
  lassign $row name clock query value reason
  set pins [lmap iterm [dict get $held $name] {sta::db_to_sta_pin $iterm}]
  foreach scene {ss ff} {
    lassign [register_arrivals $clock $scene] mean
    puts [format "offset %s at %s: %.1f ps early" $name $scene [expr {$mean - [pins_mean $pins $scene]}]]
  }
}

# Order each scan chain by clock leaf, now that the leaves stand
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair setup at SS, then hold at both corners with a margin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_connect

report_design_area
save_stage 5_1_cts
