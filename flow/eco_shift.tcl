# Routed shift hold ECO

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_5_eco

# Time the shift mode on the routed wires as extracted
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
load_timing [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing]
routing_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set hold [expr {min([sta::worst_slack -min -scene ff], [sta::worst_slack -min -scene ss])}]
puts [format "routed shift: worst hold %.1f ps" $hold]

# Repair slew and load in shift, where the scan nets that the functional mode holds at 0 switch, then
# pad only the ends that miss the hold margin, and route the touched nets again in place. Shift setup
# has several ns to spare, and the functional mode times these paths with more than the hold cells take.
# The margin is wider than the functional ECO's, because sign-off's extraction has read shift hold up to
# 9 ps worse than this session's.
global_route -start_incremental
repair_design
if {$hold < $::env(ECO_SHIFT_HOLD_MARGIN)} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -hold_missed_only
  set_dont_use $::env(HOLD_CELLS)
}
detailed_placement
check_placement
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_shift_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc_report -verbose 1

# Route again, first and from scratch, the nets of any violation that the route left. A net that reaches
# a RAM pin keeps its wire, since that pin has one way in, so the other net of the pair moves.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set report [open $drc_report]
  set pairs [regexp -all -inline {srcs:[^\n]*} [read $report]]
  close $report
  if {![llength $pairs]} break
  set moved {}
  foreach pair $pairs {
    set nets [lmap source [regexp -all -inline {net:\S+} $pair] {string range $source 4 end}]
    set free {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set to_macro 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set to_macro 1
        }
      }
      if {!$to_macro} {
        lappend free $name
      }
    }
    if {[llength $free]} {
      lappend moved {*}$free
    } else {
      lappend moved {*}$nets
    }
  }
  set moved [lsort -unique $moved]
  puts "repair round $round: [llength $pairs] violations, routing [join $moved { }] again"
  foreach name $moved {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1 -first_nets $moved
}
global_connect
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set hold [expr {min([sta::worst_slack -min -scene ff], [sta::worst_slack -min -scene ss])}]
puts [format "after the ECO: worst shift hold %.1f ps" $hold]

save_stage 5_6_eco_shift
