# Scan stitch by location

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_1_place_initial
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the input ports behind a net, through combinational cells and clock gates
proc source_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  if {$depth == 0} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend ports {*}[source_ports [$input getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $ports]
}

# Clock domain of a flop: the functional clock port behind its clock pin's mux
proc clock_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists domain_of_net($name)]} {
    set ports [source_ports $net 8]
    set ports [lsearch -all -inline -not -regexp $ports {^(scan_clk|test_mode|scan_en)$}]
    if {[llength $ports] != 1} {
      error "clock of [$inst getName] comes from {$ports}"
    }
    set domain_of_net($name) [lindex $ports 0]
  }
  return $domain_of_net($name)
}

# Flops whose data come from another domain within two cells, or that are named as a synchronizer's
# first stage. A chain must not end on one, since the scan output would then read a crossing.
proc crossing_receiver {inst} {
  set name [string map {"\\" "" / .} [$inst getName]]
  if {[string first $::env(SYNC_FIRST_STAGE) $name] >= 0} {
    return 1
  }
  set domain [clock_domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[clock_domain $driver] ne $domain} {
            return 1
          }
          continue
        }
        if {[$master isBlock] || [regexp {^(DFF|DHL|DLL|ICG)} [$master getName]]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Collect the scan flops by domain with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops [clock_domain $inst] [list $inst $x $y]
}

# Share the chains among the domains, at least one each, by giving each further chain to the domain
# whose chains are longest, which keeps the longest chain and so the shift short
set chain_count $::env(SCAN_CHAINS)
set shares {}
dict for {domain members} $flops {
  dict set shares $domain 1
}
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0.0
  dict for {domain members} $flops {
    set length [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Cut each domain into strips of equal flop count across the edge that holds the scan ports, one chain
# each. A chain runs away from that edge along one half of its strip and comes back along the other,
# so that both ends lie near the ports.
switch $::env(SCAN_PORT_EDGE) {
  south { lassign {1 2 -increasing -decreasing} across depth away back }
  east  { lassign {2 1 -decreasing -increasing} across depth away back }
}
set chains {}
dict for {domain members} $flops {
  set members [lsort -real -index $across $members]
  set strips [dict get $shares $domain]
  set count [llength $members]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lrange $members $first $last]
    set middle [expr {[llength $part] / 2}]
    set up [lsort -real $away -index $depth [lrange $part 0 [expr {$middle - 1}]]]
    set down [lsort -real $back -index $depth [lrange $part $middle end]]
    set order [lmap item [concat $up $down] {lindex $item 0}]

    # End the chain on the flop of its strip nearest the edge after its first one. A strip whose far
    # half stays away from the edge would otherwise end the chain far from its port.
    if {$::env(SCAN_END_NEAR_EDGE)} {
      foreach item [lsort -real $away -index $depth $part] {
        set inst [lindex $item 0]
        if {$inst eq [lindex $order 0] || [crossing_receiver $inst]} continue
        set order [concat [lsearch -all -inline -not -exact $order $inst] [list $inst]]
        break
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item $across}]] / [llength $part]}]
    lappend chains [list $mean $domain $order]
  }
}

# Number the chains along the edge, as their ports stand there
set chains [lsort -real -index 0 $chains]

# Move a safe flop to the end of any chain that would end on a crossing
set fixed {}
foreach chain $chains {
  lassign $chain mean domain order
  set end [expr {[llength $order] - 1}]
  set index $end
  while {$index >= 0 && [crossing_receiver [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain in $domain holds only crossing receivers"
  }
  if {$index != $end} {
    set safe [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $safe]]
  }
  lappend fixed [list $mean $domain $order]
}
set chains $fixed

# Take the tie cells off the scan outputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $port disconnect
  odb::dbNet_destroy $net
}

# Join scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
set record [open $::env(RESULTS_DIR)/scan_chains_stitched.tsv w]
puts $record "chain\tdomain\tposition\tinstance"
set chain 0
foreach item $chains {
  lassign $item mean domain order
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    puts $record "$chain\t$domain\t$position\t[string map {"\\" ""} [$inst getName]]"
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    incr position
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts [format "chain %2d  %-8s %5d flops  mean place along the edge %6.1f um" $chain $domain [llength $order] $mean]
  incr chain
}
close $record

save_stage 4_2_scan_stitch
