# Spare cell groups

# Place SPARE_GROUPS groups of SPARE_CELLS over the control registers of each region, with every input on
# the group's own tie cell. The groups stand where the control registers cluster after global placement,
# one group at the register nearest each cluster's centre, and are legalized with the rest of the cells.

# Control registers of a region, by name prefix, without its datapath registers
proc spare_region_registers {block prefix} {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${prefix}*" $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    set datapath 0
    foreach pattern $::env(SPARE_DATAPATH) {
      if {[string match $pattern $name]} {
        set datapath 1
      }
    }
    if {$datapath} continue
    lassign [$inst getLocation] x y
    lappend points [list $x $y $name]
  }
  return [lsort -index 2 $points]
}

# Cluster points into count groups: farthest-point seeds from the point nearest the mean, then Lloyd rounds
proc spare_clusters {points count} {
  set mean_x 0.0
  set mean_y 0.0
  foreach point $points {
    set mean_x [expr {$mean_x + [lindex $point 0]}]
    set mean_y [expr {$mean_y + [lindex $point 1]}]
  }
  set mean_x [expr {$mean_x / [llength $points]}]
  set mean_y [expr {$mean_y / [llength $points]}]
  set seeds [list [spare_nearest $points $mean_x $mean_y]]
  while {[llength $seeds] < $count} {
    set best {}
    set best_distance -1
    foreach point $points {
      set distance 1e30
      foreach seed $seeds {
        set d [expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])}]
        if {$d < $distance} {
          set distance $d
        }
      }
      if {$distance > $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    lappend seeds $best
  }

  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set index [spare_nearest_index $seeds [lindex $point 0] [lindex $point 1]]
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set moved {}
    foreach seed $seeds cluster $members {
      if {![llength $cluster]} {
        lappend moved $seed
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $cluster {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend moved [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    }
    set seeds $moved
  }

  # Anchor each group on the member register nearest its centre
  set anchors {}
  foreach seed $seeds cluster $members {
    if {![llength $cluster]} continue
    lappend anchors [spare_nearest $cluster [lindex $seed 0] [lindex $seed 1]]
  }
  return $anchors
}

proc spare_nearest_index {points x y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best $index
    }
    incr index
  }
  return $best
}

proc spare_nearest {points x y} {
  return [lindex $points [spare_nearest_index $points $x $y]]
}

# Create the groups
set block [ord::get_db_block]
set database [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
set group_count 0

foreach region $::env(SPARE_GROUPS) {
  lassign [split $region :] region_name prefix count
  set points [spare_region_registers $block $prefix]
  if {[llength $points] < $count} {
    error "region $region_name has [llength $points] control registers for $count spare groups"
  }
  set number 0
  foreach anchor [spare_clusters $points $count] {
    incr number
    set group [format "spare_%s_%02d" $region_name $number]
    lassign $anchor x y

    # Tie cell and its net, kept whole like the RAMs' ties
    set tie [odb::dbInst_create $block [$database findMaster $::env(SPARE_TIE_CELL)] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_lo]
    [$tie findITerm L] connect $net
    set cells [list $tie]

    foreach cell $::env(SPARE_CELLS) {
      lassign [split $cell :] kind master_name
      append master_name $::env(SPARE_CELL_SUFFIX)
      set master [$database findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for the spare $kind"
      }
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }

    $net setDoNotTouch 1

    # Two rows of cells from the anchor, legalized below with the rest; only the flip-flop stays free of
    # dont_touch, since the tree builder stops on a fixed register
    set offset 0
    set row 0
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr offset $width
      if {$row == 0 && $offset > 2160} {
        set row 1
        set offset 0
      }
      incr spare_count
    }
    incr group_count
  }
  puts "spare groups in $region_name: $count over [llength $points] control registers"
}
puts "spare cells: $spare_count in $group_count groups"
