# Picture of an ECO's patch region

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Drop the supply wiring so that the patch shows
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Keep the wires of the patch nets alone, so that they show over the cells
set names {}
set nets [open $::env(IMAGE_NETS)]
foreach name [split [read $nets] "\n"] {
  if {$name ne ""} {
    dict set names $name 1
  }
}
close $nets
foreach net [$block getNets] {
  if {![dict exists $names [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frame the patch nets' wires
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set dbu [$block getDbUnitsPerMicron]
set nets [open $::env(IMAGE_NETS)]
foreach name [split [read $nets] "\n"] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [string match spare_*_lo $name]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
close $nets
set margin [expr {5 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts "patch region $area um"
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
