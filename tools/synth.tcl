# Synthesis with gatesyn
# The make include sets SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMETERS, SYNTH_LIBS, SYNTH_DONT_USE,
# SYNTH_SDC, SYNTH_SDC_DIR, SYNTH_KEEP, SYNTH_THREADS and SYNTH_OUT.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner; standard cells come first and set the units (ps, fF)
read_liberty $env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
if {$env(SYNTH_FREED) ne ""} {
  unset_dont_use $env(SYNTH_FREED)
}

# Keep every register of the text, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep modules apart only for a count by unit
if {$env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP)
}

# Read the design
set options [list -top $top -ignore_assertions]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$env(SYNTH_FILES)
link_design $top

# Hold the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constrain
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
