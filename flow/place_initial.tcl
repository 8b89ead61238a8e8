# First global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn

# Tie each RAM's constant pins, the deskew RAMs' write masks among them, to one tie cell of each kind.
# A tie for every pin cost a thousand cells. The nets are kept whole, so the tie repair below leaves them.
set block [ord::get_db_block]
foreach ram [$block getInsts] {
  if {![[$ram getMaster] isBlock]} continue
  set tied {}
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        dict lappend tied [$master getName] $iterm
      }
    }
  }
  dict for {master iterms} $tied {
    set name "[regsub -all {[^A-Za-z0-9]+} [$ram getName] _]_[string tolower [string range $master 3 4]]"
    # Name the cell and its net apart, since a netlist declares both in one name space
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_$name]
    set net [odb::dbNet_create $block tied_$name]
    [$tie findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $net setDoNotTouch 1
    puts "[llength $iterms] pins of [$ram getName] on tie_$name"
  }
}
global_connect

# Give every other tie load its own tie cell, rather than buffer trees behind shared ones
repair_tie_fanout

# Spread the cells by wire length alone, to give the scan stitch its flop places
global_placement -density $::env(PLACE_DENSITY)

save_stage 4_1_place_initial
