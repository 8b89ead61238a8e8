# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_6_eco_shift

# Fill the row gaps with filler cells, which have supply pins alone, and join them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Final database and DEF, written before extraction, and the netlist without taps and fillers
save_stage 6_final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/6_final.v
puts "saved $::env(RESULTS_DIR)/6_final.v"

# Parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "saved $::env(RESULTS_DIR)/6_final.spef"

# Merge the GDS with KLayout: the DEF's wiring with the cells' layouts, in the platform's layer map
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set layouts {}
foreach vt $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
exec $::env(KLAYOUT_CMD) -zz -rd in_def=$::env(RESULTS_DIR)/6_final.def -rd out_gds=$::env(RESULTS_DIR)/6_final.gds \
  -rd top=$::env(DESIGN_NAME) -rd tech=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd gds=$layouts \
  -rd allow_empty=$::env(GDS_ALLOW_EMPTY) -r [file join $flow_dir merge_gds.py] >@ stdout 2>@ stderr
