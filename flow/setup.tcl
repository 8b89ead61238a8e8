# Layout setup

source [file join [file dirname [info script]] settings.tcl]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR) $::env(LOG_DIR)
set_thread_count $::env(NUM_CORES)

# Technology, cells and macros
set platform $::env(PLATFORM_DIR)
set vt_tags {R L SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_64x64 fakeram7_64x256}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Liberty: SS for setup, FF for hold. The RAMs have one typical view, read again for the second
# corner, which the timer notes as a library read before.
define_corners ss ff
set lib_dir $platform/lib/NLDM
foreach {corner process} {ss SS ff FF} {
  foreach vt $vt_tags {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
                            SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$suffix
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  puts "saved $::env(RESULTS_DIR)/$name.odb and .def"
}

# Load a design saved by an earlier stage
proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  puts "loaded $::env(RESULTS_DIR)/$name.odb"
}

# Route signals on M2 to M7 and clocks from M4
proc routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}

# Wire values for estimates
proc wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform gives M8 and M9 no resistance; take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Put the stage's wires in ahead of the constraints, where the level asks for it, so that the port budgets
# count from the register nearest the mean arrival on these wires, as sign-off picks it on its SPEF.
# Picked without wires, the reference can land on a register well off the mean of the wired tree.
proc wires_ahead {wires} {
  if {$::env(PORT_REFERENCE_ON_WIRES)} {
    wire_values
    uplevel #0 $wires
  }
}

# Read the constraints with wire values for estimates, after the stage's wires if given
proc load_timing {{wires {}}} {
  if {$wires ne ""} {
    wires_ahead $wires
  }
  read_sdc $::env(SDC_FILE)
  wire_values
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(FREED_CELLS)
}
