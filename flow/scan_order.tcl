# Scan chain order by clock leaf

# Order items {inst x y} greedily by distance from a point; returns the order and the last point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign $item inst item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] inst x y
    set items [lreplace $items $best $best]
    lappend order $inst
  }
  return [list $order $x $y]
}

proc inst_centre {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Read the stitched table and write the final one, so that a rerun of this stage starts from the stitch
set stitched $::env(RESULTS_DIR)/scan_chains_stitched.tsv
set table $::env(RESULTS_DIR)/scan_chains.tsv

# Find the scan flops by the names that the chain table gives them
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [string map {"\\" ""} [$inst getName]] $inst
  }
}

# Read the chains in their present order
set file [open $stitched]
gets $file
set chains {}
set domains {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain domain position name
  if {![dict exists $by_name $name]} {
    error "scan chain $chain: no flop $name"
  }
  dict lappend chains $chain [dict get $by_name $name]
  dict set domains $chain $domain
}
close $file

# Reorder each chain leaf group by leaf group, nearest group first. A link between two leaf nets
# sees their skew and needed hold cells in shift; a link within one leaf needs none. The first flop
# (behind scan_in) and the last (never a crossing's first stage) keep their places.
set record [open $table w]
puts $record "chain\tdomain\tposition\tinstance"
set freed {}
set crossings_before 0
set crossings_after 0
foreach chain [lsort -integer [dict keys $chains]] {
  set insts [dict get $chains $chain]
  set previous ""
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }

  set groups {}
  foreach inst [lrange $insts 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[inst_centre $inst $dbu]]
  }
  lassign [inst_centre [lindex $insts 0] $dbu] x y
  set order [list [lindex $insts 0]]
  while {[dict size $groups]} {
    set nearest ""
    set nearest_distance Inf
    dict for {leaf members} $groups {
      foreach member $members {
        lassign $member inst member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $leaf
        }
      }
    }
    lassign [nearest_order [dict get $groups $nearest] $x $y] part x y
    lappend order {*}$part
    dict unset groups $nearest
  }
  lappend order [lindex $insts end]
  if {[llength $order] != [llength $insts]} {
    error "scan chain $chain: [llength $order] of [llength $insts] flops ordered"
  }

  # Join each SI straight to the output net of the flop before it
  for {set index 1} {$index < [llength $order]} {incr index} {
    set si [[lindex $order $index] findITerm SI]
    set old [$si getNet]
    set new [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    if {$new eq "NULL"} {
      error "scan chain $chain: [[lindex $order [expr {$index - 1}]] getName] drives no net"
    }
    if {$old ne $new} {
      $si disconnect
      $si connect $new
      if {$old ne "NULL"} {
        lappend freed $old
      }
    }
  }

  set position 0
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
    puts $record "$chain\t[dict get $domains $chain]\t$position\t[string map {"\\" ""} [$inst getName]]"
    incr position
  }
}
close $record

# Remove the buffers that the old links left without loads
set removed 0
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [$driver isDoNotTouch]} continue
  if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan order: $crossings_before links between leaf nets before, $crossings_after after;\
  $removed buffers without loads removed"
