# Planted fault: frx's constraints with the output delays of nak_valid taken off, which leaves exactly
# one endpoint unconstrained for the placed timing step
source constraints/frx_func.sdc

unset_output_delay -clock core_clk [get_ports nak_valid]
