# Kenmare-FRX core_clk unit trial (ps, fF)

# core_clk on the unit's clock pin
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Inputs come from core_clk registers and outputs go to them
set unit_inputs [all_inputs -no_clocks]
set_input_delay -clock core_clk 0 $unit_inputs
set_output_delay -clock core_clk 0 [all_outputs]
set_load 1 [all_outputs]
