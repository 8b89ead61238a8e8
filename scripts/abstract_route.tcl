# Top-level routing trial of the abstract

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set lef $views/$design.lef
if {[info exists ::env(VIEWS_LEF)]} {
  set lef $::env(VIEWS_LEF)
}
set per_edge 16
if {[info exists ::env(ROUTE_PINS_PER_EDGE)]} {
  set per_edge $::env(ROUTE_PINS_PER_EDGE)
}
set report_dir $views/logs
if {[info exists ::env(ROUTE_REPORT_DIR)]} {
  set report_dir $::env(ROUTE_REPORT_DIR)
}
file mkdir $report_dir
set started [clock milliseconds]
set figures {}
set faults {}

proc figure {text} {
  lappend ::figures $text
  puts "abstract route: $text"
}

proc fault {text} {
  lappend ::faults $text
}

# Print the figures and faults; any fault fails the session
proc finish {} {
  puts "abstract route of $::lef"
  foreach line $::figures {
    puts "  $line"
  }
  puts [format "  run time %.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
  foreach line [lrange $::faults 0 19] {
    puts "abstract route failed: $line"
  }
  if {[llength $::faults] > 20} {
    puts "abstract route failed: [expr {[llength $::faults] - 20}] faults more"
  }
  if {[llength $::faults]} {
    exit 1
  }
  puts "abstract route passed"
  exit 0
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Read the technology, the cells and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {![file exists $lef] || [catch {read_lef $lef} message]} {
  fault "abstract $lef can't be read: [expr {[info exists message] ? $message : {missing}}]"
  finish
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  fault "abstract $lef holds no macro $design"
  finish
}
set width [$master getWidth]
set height [$master getHeight]

# Sort the signal pins by edge, each edge in order along it
set edge_pins {west {} east {} south {} north {}}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set edge ""
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      }
      if {$edge eq ""} {
        continue
      }
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend edge_pins $edge [list $along [$mterm getName] [$layer getName] \
                                      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

# Pick each edge's sample: its first and last pin, its densest run, and pins spread between
set run_length 6
set samples {}
dict for {edge pins} $edge_pins {
  set pins [lsort -integer -index 0 $pins]
  set count [llength $pins]
  if {$count == 0} {
    fault "edge $edge: no signal pins"
    continue
  }
  set picked [dict create 0 1 [expr {$count - 1}] 1]
  set densest 0
  if {$count > $run_length} {
    set span_min ""
    for {set index 0} {$index + $run_length <= $count} {incr index} {
      set span [expr {[lindex $pins [expr {$index + $run_length - 1}] 0] - [lindex $pins $index 0]}]
      if {$span_min eq "" || $span < $span_min} {
        set span_min $span
        set densest $index
      }
    }
    for {set index $densest} {$index < $densest + $run_length} {incr index} {
      dict set picked $index 1
    }
  }
  set wanted [expr {min($per_edge, $count)}]
  for {set parts 2} {[dict size $picked] < $wanted} {incr parts} {
    for {set step 1} {$step < $parts && [dict size $picked] < $wanted} {incr step} {
      dict set picked [expr {int(round(double($step) * ($count - 1) / $parts))}] 1
    }
  }
  set chosen {}
  foreach index [lsort -integer [dict keys $picked]] {
    lappend chosen [lindex $pins $index]
  }
  dict set samples $edge $chosen
  set first [lindex $pins $densest 0]
  set last [lindex $pins [expr {min($count, $densest + $run_length) - 1}] 0]
  figure "edge $edge: [llength $chosen] of $count pins on [lsort -unique [lmap pin $pins {lindex $pin 2}]],\
    densest run of $run_length from [microns $first] to [microns $last] um"
}
if {[llength $faults]} {
  finish
}

# Build the top: the block at the centre of a die with a margin on every side. The margin is a
# multiple of every track pitch and of the row height, so that the block's pins stay on the top's tracks.
set margin [expr {round(8.64 * $dbu)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ${design}_top]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set inst [odb::dbInst_create $block $master u_$design]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
source $platform/openRoad/make_tracks.tcl
figure "top: die [microns $die_width] x [microns $die_height] um, block at ([microns $margin], [microns $margin])"

# Give each sampled pin a net to a top-level pin on the die edge beside it. Pins of a dense run are
# fanned out to at least ten tracks apart, so that their routes jog in the margin.
set fan_out [expr {round(0.48 * $dbu)}]
set nets {}
dict for {edge pins} $samples {
  set vertical [expr {$edge in {west east}}]
  set last_along ""
  foreach pin $pins {
    lassign $pin along name layer_name box
    lassign $box x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set along [expr {$along + $margin}]
    if {$last_along ne "" && $along < $last_along + $fan_out} {
      set along [expr {$last_along + $fan_out}]
    }
    set last_along $along
    set half [expr {(($vertical ? $y2 - $y1 : $x2 - $x1)) / 2}]
    set depth [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
    switch $edge {
      west { set rect [list 0 [expr {$along - $half}] $depth [expr {$along + $half}]] }
      east { set rect [list [expr {$die_width - $depth}] [expr {$along - $half}] $die_width [expr {$along + $half}]] }
      south { set rect [list [expr {$along - $half}] 0 [expr {$along + $half}] $depth] }
      north { set rect [list [expr {$along - $half}] [expr {$die_height - $depth}] [expr {$along + $half}] $die_height] }
    }
    set net_name "top_[string map {[ _ ] _} $name]"
    set net [odb::dbNet_create $block $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus FIRM
    set iterm [$inst findITerm $name]
    $iterm connect $net
    lappend nets [list $edge $name $net $iterm $rect $layer_name]
  }
}
figure "top: [llength $nets] nets, each from a block pin to a top pin"

# Find the access points of the sampled pins; the router counts them over the connected block pins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::teeStringBegin
set failed [catch {pin_access} message]
set text [utl::teeStringEnd]
if {$failed} {
  set reason $message
  regexp -line {^\[ERROR [^\]]+\].*$} $text reason
  fault "pin access stopped: $reason"
} else {
  set access {}
  foreach key {macroGenAp macroValidPlanarAp macroValidViaAp macroNoAp} {
    if {![regexp "#$key\\s*=\\s*(\\d+)" $text -> value]} {
      fault "pin access: no count of $key in the router's report"
      set value 0
    }
    dict set access $key $value
  }
  figure "access: [llength $nets] pins tried, [dict get $access macroGenAp] access points generated,\
    [dict get $access macroValidPlanarAp] valid planar, [dict get $access macroValidViaAp] valid by via,\
    [dict get $access macroNoAp] pins without one"
  if {[dict get $access macroNoAp]} {
    fault "[dict get $access macroNoAp] of [llength $nets] sampled pins have no access point"
  }
}

# Route, globally and in detail, and count what is left open or in violation
set violations ""
if {![llength $faults]} {
  if {[catch {global_route -allow_congestion -verbose} message]} {
    fault "global route stopped: $message"
  }
}
if {![llength $faults]} {
  set drc_report $report_dir/abstract_route_drc.rpt
  set iterations 8
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
  }
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations} message]} {
    fault "detailed route stopped: $message"
  } else {
    set violations [drt::detailed_route_num_drvs]
    figure "route: $violations violations after detailed routing, report $drc_report"
    if {$violations} {
      fault "detailed route left $violations violations, see $drc_report"
    }
  }
}

# Check that each net was given a wire
if {$violations ne ""} {
  set unrouted 0
  foreach entry $nets {
    lassign $entry edge name net
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      fault "net [$net getName] ($edge): no wire"
    }
  }
  figure "route: [expr {[llength $nets] - $unrouted}] of [llength $nets] nets wired"
}
finish
