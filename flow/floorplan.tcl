# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]

# Read the netlist
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round to a grid step in microns
proc snap {value step {mode nearest}} {
  set steps [expr {$value / $step}]
  switch $mode {
    up      { set steps [expr {ceil($steps - 1e-6)}] }
    down    { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $step}]
}

# Measure the cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: standard cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# Size the core for the starting utilization and aspect, or take the outline frozen with the RTL.
# Widths snap to 0.432 um (site and M5 pitch), heights to 2.16 um (row and M4 pitch),
# so that macro pins on M4 land on tracks and macro edges on row boundaries.
set x_step 0.432
set y_step 2.16
set aspect $::env(CORE_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
if {$aspect >= 1} {
  set core_width [snap [expr {sqrt($core_target / $aspect)}] $x_step up]
  set core_height [snap [expr {$core_width * $aspect}] $y_step up]
} else {
  # A wide core takes the whole rows that fit the aspect, then the width that gives the utilization
  set core_height [snap [expr {sqrt($core_target * $aspect)}] $y_step down]
  set core_width [snap [expr {$core_target / $core_height}] $x_step up]
}
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, %.1f um2, starting utilization %.1f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set lane_edge $::env(LANE_EDGE)
if {$lane_edge eq "west"} {
  # Lane slices are horizontal bands, lane 0 at the south
  set slice [expr {$core_height / 16.0}]

  # Deskew RAMs: two columns in the west band, lane 2p in the west column and 2p+1 in the east one, both
  # beside their pair of slices and mirrored so that the pins face east into the channel behind each column.
  set deskew_x(0) [snap [expr {$core_lx + $::env(WEST_BAND_WIDTH)}] $x_step]
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} {
      continue
    }
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      error "deskew RAM [$inst getName] names no lane"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set deskew_x(1) [snap [expr {$deskew_x(0) + $width + $::env(DESKEW_CHANNEL_WIDTH)}] $x_step]
    set pair [expr {$lane / 2}]
    set y [snap [expr {$core_ly + $pair * 2 * $slice + (2 * $slice - $height) / 2}] $y_step]
    place_macro -macro_name [$inst getName] -location [list $deskew_x([expr {$lane % 2}]) $y] -orientation MY -exact
  }

  # Hold-buffer RAMs: even bank in the west column with its pins east, odd bank in the east column with
  # its pins west, both facing one channel. Group G sits beside lane slices 4G to 4G+3.
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_64x256"} {
      continue
    }
    if {![regexp {g_bank\\?\[(\d)\\?\].*g_group\\?\[(\d)\\?\]} [$inst getName] -> bank group]} {
      error "hold RAM [$inst getName] names no bank and group"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set odd_x [snap [expr {$core_ux - $::env(OUTPUT_STRIP_WIDTH) - $width}] $x_step down]
    set even_x [snap [expr {$odd_x - $::env(HOLD_CHANNEL_WIDTH) - $width}] $x_step down]
    set y [snap [expr {$core_ly + $group * 4 * $slice + (4 * $slice - $height) / 2}] $y_step]
    if {$bank == 0} {
      place_macro -macro_name [$inst getName] -location [list $even_x $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $odd_x $y] -orientation R0 -exact
    }
  }
} else {
  # Lane slices are vertical bands, lane 0 at the west
  set slice [expr {$core_width / 16.0}]

  # Deskew RAMs: one in each lane slice in a row above the south band, mirrored so that the pins face
  # east into the channel inside the slice
  set deskew_y [snap [expr {$core_ly + $::env(SOUTH_BAND_HEIGHT) + $::env(MACRO_ROWS_HALO_Y)}] $y_step]
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} {
      continue
    }
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      error "deskew RAM [$inst getName] names no lane"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set x [snap [expr {$core_lx + $lane * $slice + ($slice - $width - $::env(DESKEW_CHANNEL_WIDTH)) / 2}] $x_step]
    place_macro -macro_name [$inst getName] -location [list $x $deskew_y] -orientation MY -exact
  }

  # Hold-buffer RAMs: group G in the column of lane slices 4G to 4G+3, the even bank below the odd one,
  # both mirrored so that their pins face east into one channel. The stack stands under the output strip.
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_64x256"} {
      continue
    }
    if {![regexp {g_bank\\?\[(\d)\\?\].*g_group\\?\[(\d)\\?\]} [$inst getName] -> bank group]} {
      error "hold RAM [$inst getName] names no bank and group"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set odd_y [snap [expr {$core_uy - $::env(OUTPUT_STRIP_WIDTH) - $::env(MACRO_ROWS_HALO_Y) - $height}] $y_step down]
    set even_y [expr {$odd_y - [snap $height $y_step up]}]
    set column [expr {4 * $slice}]
    set x [snap [expr {$core_lx + $group * $column + ($column - $width - $::env(HOLD_CHANNEL_WIDTH)) / 2}] $x_step]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$bank == 0 ? $even_y : $odd_y}]] \
      -orientation MY -exact
  }
}

# Fix the macros and report where they went
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-48s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Find the edge of a macro that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  if {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2.0} {
    return east
  }
  return west
}

# Keep cells off each macro's pin edge: cut the rows there, so that the halo holds no taps either
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set cut 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[pin_edge $inst] eq "east"} {
    set keep_lx [$box xMax]
    set keep_ux [expr {[$box xMax] + $pin_halo}]
  } else {
    set keep_lx [expr {[$box xMin] - $pin_halo}]
    set keep_ux [$box xMin]
  }
  set keep_ly [expr {[$box yMin] - $halo_y}]
  set keep_uy [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keep_ly || [$row_box yMin] >= $keep_uy ||
        [$row_box xMax] <= $keep_lx || [$row_box xMin] >= $keep_ux} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_lx [$row_box xMin]
    set west_sites [expr {max(0, ($keep_lx - $row_lx) / $site_width)}]
    set east_start [expr {$row_lx + (($keep_ux - $row_lx + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_start) / $site_width)}]
    set orient [$row getOrient]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ROW_CUT_[incr cut] $site $row_lx $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ROW_CUT_[incr cut] $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
set pin_halo $::env(MACRO_PIN_HALO)

# Cut rows around the macros and put taps and endcaps in every row piece
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Keep the placer out of the channel mouths: each gap between stacked macros of one kind, across all
# their columns and pin halos, stays free for the wires that leave the channels. The blockage is soft,
# so repair buffers may still go there.
foreach master_name $macro_masters {
  set rows {}
  set lx 1e9
  set ux -1e9
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set lx [expr {min($lx, double([$box xMin]) / $dbu - $pin_halo)}]
    set ux [expr {max($ux, double([$box xMax]) / $dbu + $pin_halo)}]
  }
  set rows [lsort -unique -real -index 0 $rows]
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set gap_ly [lindex $rows [expr {$i - 1}] 1]
    set gap_uy [lindex $rows $i 0]
    create_blockage -soft -region [list $lx $gap_ly $ux $gap_uy]
  }
}

# Keep the placer out of the strips beside the hold stacks where the level asks, a trial against the
# datapath's logic spreading up between the stacks. The blockages are soft: the taps in those rows
# fail the placement check under a blockage with a density cap.
if {$::env(HOLD_STRIP_BLOCKAGE) ne ""} {
  set stacks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set box [$inst getBBox]
      lappend stacks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set stack_ly [expr {[tcl::mathfunc::min {*}[lmap stack $stacks {lindex $stack 2}]] / double($dbu) - $halo_y / double($dbu)}]
  set stack_uy [expr {[tcl::mathfunc::max {*}[lmap stack $stacks {lindex $stack 3}]] / double($dbu) + $halo_y / double($dbu)}]
  set strip_lx $core_lx
  foreach stack [lsort -unique -integer -index 0 $stacks] {
    lassign $stack ram_lx ram_ux
    set strip_ux [expr {$ram_lx / double($dbu) - $halo_x}]
    if {$strip_ux > $strip_lx} {
      create_blockage -soft -region [list $strip_lx $stack_ly $strip_ux $stack_uy]
      puts [format "hold strip %.3f to %.3f um blocked" $strip_lx $strip_ux]
    }
    set strip_lx [expr {$ram_ux / double($dbu) + $::env(HOLD_CHANNEL_WIDTH)}]
  }
  if {$core_ux > $strip_lx} {
    create_blockage -soft -region [list $strip_lx $stack_ly $core_ux $stack_uy]
    puts [format "hold strip %.3f to %.3f um blocked" $strip_lx $core_ux]
  }
}

# Tracks of a vertical pin layer that keep clear of its power straps, in microns. Each strap group
# starts at a given offset from the core's west edge and repeats at the strap pitch; a track must keep
# one pitch from it.
proc clear_tracks {layer_name} {
  global block dbu core_lx core_ux
  lassign $::env(PIN_STRAP_TRACKS) offset span pitch
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {double([$layer getPitch]) / $dbu}]
  set tracks {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $core_lx || $x > $core_ux} {
      continue
    }
    set phase [expr {fmod($x - $core_lx - $offset, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase > $span + $clearance && $phase < $pitch - $clearance} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Pins: spread an ordered list of ports along one edge, between two fractions of its length
proc place_edge {ports edge from to} {
  global core_lx core_ly core_ux core_uy margin free_tracks
  set count [llength $ports]
  if {$edge eq "west" || $edge eq "east"} {
    set low [expr {$core_ly + $from * ($core_uy - $core_ly)}]
    set high [expr {$core_ly + $to * ($core_uy - $core_ly)}]
    set layer $::env(IO_PLACER_H)
  } else {
    set low [expr {$core_lx + $from * ($core_ux - $core_lx)}]
    set high [expr {$core_lx + $to * ($core_ux - $core_lx)}]
    set layer $::env(IO_PLACER_V)
  }
  set pitch [expr {($high - $low) / $count}]
  set die_ux [expr {$core_ux + $margin}]
  set die_uy [expr {$core_uy + $margin}]
  set i 0
  foreach port $ports {
    set along [expr {$low + ($i + 0.5) * $pitch}]

    # Take the nearest free track clear of the straps where the level asks for it
    if {$::env(PIN_STRAP_TRACKS) ne "" && $edge in {south north}} {
      if {![dict exists $free_tracks $edge]} {
        dict set free_tracks $edge [clear_tracks $layer]
      }
      set tracks [dict get $free_tracks $edge]
      set best 0
      for {set k 1} {$k < [llength $tracks]} {incr k} {
        if {abs([lindex $tracks $k] - $along) < abs([lindex $tracks $best] - $along)} {
          set best $k
        }
      }
      set along [lindex $tracks $best]
      dict set free_tracks $edge [lreplace $tracks $best $best]
    }
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_uy] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}
set free_tracks {}

# Pins snap to the nearest free track
suppress_message PPL 70

# Edges of the lanes, the ARB/MUX and NAK ports, APB and scan
switch $lane_edge {
  west  { lassign {west east north south} pipe_edge arb_edge apb_edge scan_edge }
  south { lassign {south north west east} pipe_edge arb_edge apb_edge scan_edge }
}

# Clock entry: the clocks, test_mode and the raw resets side by side, on wider spacing than the data pins,
# so that the three test muxes stand together beside scan_clk and test_mode
set entry_edge $::env(CLOCK_ENTRY_EDGE)
lassign $::env(CLOCK_ENTRY_SPAN) entry_from entry_to
set entry_ports {apb_rst_n core_rst_n rx_rst_n test_mode rx_pclk core_clk scan_clk apb_clk}
place_edge $entry_ports $entry_edge $entry_from $entry_to

# PIPE lanes in order from lane 0, each lane's data with its valid, around the entry there
set pipe_low {}
set pipe_high {}
for {set lane 0} {$lane < 16} {incr lane} {
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pipe_[expr {$lane < 8 ? "low" : "high"}] "pipe_rx_data\[[expr {64 * $lane + $bit}]\]"
  }
  lappend pipe_[expr {$lane < 8 ? "low" : "high"}] "pipe_rx_valid\[$lane\]"
}
if {$entry_edge eq $pipe_edge} {
  place_edge $pipe_low $pipe_edge 0.0 $entry_from
  place_edge $pipe_high $pipe_edge $entry_to 1.0
} else {
  place_edge [concat $pipe_low $pipe_high] $pipe_edge 0.0 1.0
}

# ARB/MUX: half-flit byte 16k+L beside lane slice L, control and NAK between lanes 7 and 8
set arb {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    lappend arb arb_valid arb_half arb_kill
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend arb "arb_seq\[$bit\]"
    }
    lappend arb nak_valid nak_selective
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend arb "nak_seq\[$bit\]"
    }
  }
  for {set k 0} {$k < 8} {incr k} {
    set byte [expr {16 * $k + $lane}]
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend arb "arb_data\[[expr {8 * $byte + $bit}]\]"
    }
  }
}
place_edge $arb $arb_edge 0.0 1.0

# APB off the middle of its edge
set apb {apb_psel apb_penable apb_pwrite}
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb "$bus\[$bit\]"
  }
}
lappend apb apb_pready apb_pslverr
place_edge $apb $apb_edge 0.25 0.48

# Scan chain ends in chain order, scan_en in the middle
set scan {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain == $::env(SCAN_CHAINS) / 2} {
    lappend scan scan_en
  }
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $scan $scan_edge 0.05 0.95

# Cells already placed near the clock entry, as boxes in database units
set entry_box [[$block findBTerm core_clk] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]
set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2}]
set reach [expr {30 * $dbu}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && abs([$box xMin] - $entry_x) < $reach && abs([$box yMin] - $entry_y) < $reach} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Fix a cell on the first free site of the row at a point, searching inward from the edge
proc place_fixed {inst x y} {
  global block dbu taken entry_edge
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$py < [$row_box yMin] || $py >= [$row_box yMax] || $px < [$row_box xMin] || $px >= [$row_box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set step [expr {$entry_edge eq "east" ? -$site : $site}]
    set lx [expr {[$row_box xMin] + (($px - [$row_box xMin]) / $site) * $site}]
    while {$lx >= [$row_box xMin] && $lx + $width <= [$row_box xMax]} {
      set ux [expr {$lx + $width}]
      set free 1
      foreach box $taken {
        lassign $box bx1 by1 bx2 by2
        if {$lx < $bx2 && $ux > $bx1 && [$row_box yMin] < $by2 && [$row_box yMax] > $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $lx [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $lx [$row_box yMin] $ux [$row_box yMax]]
        return
      }
      incr lx $step
    }
  }
  error "no free site for [$inst getName] at ($x, $y)"
}

# Point at a given depth inside the core from a port of the entry, in microns
proc entry_point {port depth} {
  global block dbu entry_edge core_lx core_ly core_ux core_uy
  set box [[$block findBTerm $port] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  switch $entry_edge {
    west  { list [expr {$core_lx + $depth}] $y }
    east  { list [expr {$core_ux - $depth}] $y }
    south { list $x [expr {$core_ly + $depth}] }
    north { list $x [expr {$core_uy - $depth}] }
  }
}

# Find the test clock muxes and their select drivers before the ports get buffers
set clock_ports {core_clk rx_pclk apb_clk}
set muxes {}
foreach port $clock_ports {
  dict set muxes $port [clock_mux $port]
}
set select_drivers {}
foreach mux [dict values $muxes] {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [$driver getInst] ni $select_drivers} {
        lappend select_drivers [$driver getInst]
      }
    }
  }
}

# Buffer each clock port and scan_clk at its pin, and fix the buffer there. Sign-off wants a buffer
# between every port and its logic, and the nets from the pins stay short.
set entry_cells {}
foreach port [concat $clock_ports scan_clk] {
  set net [sta::db_to_sta_net [[$block findBTerm $port] getNet]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ENTRY_BUF_CELL) -net $net \
    -buffer_name entry_$port -net_name entry_$port]]
  place_fixed $buffer {*}[entry_point $port 1.0]
  lappend entry_cells $buffer
}

# Fix each mux beside its port, and the select inverter beside test_mode. The select nets then stay
# inside the entry, and the trees start where the clocks enter.
foreach {port mux} $muxes {
  place_fixed $mux {*}[entry_point $port 2.5]
  lappend entry_cells $mux
}

# Keep repair off the port buffers and the muxes, and off the scan clock net between them
foreach inst $entry_cells {
  set_dont_touch [sta::db_to_sta_inst $inst]
}
set_dont_touch [sta::db_to_sta_net [driven_net [lindex $entry_cells 3]]]
foreach driver $select_drivers {
  place_fixed $driver {*}[entry_point test_mode 2.5]
  lappend entry_cells $driver
}
foreach inst $entry_cells {
  puts [format "clock entry: %-28s %-24s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    {*}[location $inst]]
}

# Report and save
report_design_area
save_stage 1_floorplan
