# Kenmare-FRX functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# rx_pclk
create_clock -name rx_pclk -period 1000 [get_ports rx_pclk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the functional clocks at the test clock muxes
set_case_analysis 0 [get_ports test_mode]

# Close the scan multiplexers and leave the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# The chip holds scan_clk low outside test mode; the clock muxes block it anyway
set_case_analysis 0 [get_ports scan_clk]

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

# PIPE receive, west edge
set pipe_inputs [get_ports pipe_rx_*]
set outside [at_mean_arrival rx_pclk]
set_input_delay {*}$outside -max 400 $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs

# ARB/MUX half-flit output, east edge
set arb_outputs [get_ports arb_*]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 450 $arb_outputs
set_output_delay {*}$outside -min 0 $arb_outputs

# NAK request, east edge
set nak_outputs [get_ports nak_*]
set_output_delay {*}$outside -max 500 $nak_outputs
set_output_delay {*}$outside -min 0 $nak_outputs

# APB, north edge
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Asynchronous resets
set reset_inputs [get_ports {core_rst_n rx_rst_n apb_rst_n}]

# Each reset is asserted asynchronously and released through a three-flop synchronizer in every domain that
# reads it. Only the raw wire to the synchronizers is bounded, so release stays within one core_clk period.
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
# Hold is not checked on the raw reset, because its release is resynchronized.
set_false_path -hold -from $reset_inputs

# Scan ports in functional mode
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# With scan_en low the scan inputs reach no functional path, and the chip parks them low outside test
# mode. Holding them here leaves the first flop of each chain to shift mode, which times it in full.
set_case_analysis 0 $scan_inputs

# No functional clock owns a scan output, which the last flop of its chain drives in any mode. Only a
# bound on that wire is kept here; shift mode times it against scan_clk.
set_max_delay -ignore_clock_latency 1000 -to $scan_outputs
# Hold at the scan outputs is checked in shift mode.
set_false_path -hold -to $scan_outputs

# rx_pclk to core_clk

# Gray write pointers, SKP records, toggles and the flush acknowledge enter core_clk through two-flop
# synchronizers. The bound keeps the bits of one Gray word within a core_clk period of each other.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_pclk] -to [get_clocks core_clk]
# Hold is meaningless between asynchronous clocks; the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks rx_pclk] -to [get_clocks core_clk]

# core_clk to rx_pclk

# The flush request is synchronized in rx_pclk. Lane map, reversal and SKP interval are held stable while it
# is high and are captured under it, so one period bounds them too.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks rx_pclk]
# Hold is meaningless between asynchronous clocks; the handshake captures stable data.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_pclk]

# apb_clk to core_clk

# Configuration writes and register reads cross by four-phase handshake. The request is synchronized and
# the data are held until it is acknowledged.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold is meaningless between asynchronous clocks; the handshake captures stable data.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core_clk to apb_clk

# The acknowledge is synchronized in apb_clk, and read data are held until then.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is meaningless between asynchronous clocks; the handshake captures stable data.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
