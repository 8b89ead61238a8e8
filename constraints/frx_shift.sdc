# Kenmare-FRX scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select scan_clk at every test clock mux and hold the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]

# Shift through the scan multiplexers with every clock gate open
set_case_analysis 1 [get_ports scan_en]

# The test clock muxes block the functional clocks, which are held low while the chains shift
set_case_analysis 0 [get_ports {core_clk rx_pclk apb_clk}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM macros have a typical view only, so their own delays take 10% both ways
set ram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_delay $ram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains, south edge
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports, held by the tester while the chains shift
set data_inputs [get_ports {pipe_rx_* apb_p*} -filter "direction == input"]
set data_outputs [get_ports {arb_* nak_* apb_p*} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Asynchronous resets
set reset_inputs [get_ports {core_rst_n rx_rst_n apb_rst_n}]

# The raw resets still reach the synchronizer flops, whose outputs test_mode overrides. Their wire is
# bounded as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
# Hold is not checked on the raw reset, because its release is resynchronized.
set_false_path -hold -from $reset_inputs
