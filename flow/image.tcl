# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Drop the supply wiring and pins in this session so that the cells show
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
