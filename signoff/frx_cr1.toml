# Release 1.2.1: change CR1 made in metal on release 1.2's spare cells. The sources are those of
# release 1.2 patched by eco/cr1.patch in the build folder (make cr1), the layout is the ECO stage's.
name = "frx-cr1"
include = "signoff/frx.limits.toml"
design = "build/cr1/design.json"

# files.synth is release 1.2's synthesized netlist with CR1's cone edited in (make cr1-netlist)
[files]
synth = "build/cr1/netlist/frx.v"
def = "build/eco/cr1/6_final.def"
gds = "build/eco/cr1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_shift.sdc"]

# Metal-only: the start is release 1.2's final DEF, which the ECO stage checks by its digest. No spare
# flip-flop is used, so the clock tree is held too. The patch nets are routed on M2 to M4, and of their
# old wires only one reached M5, so V5, M6, V6 and M7 stay as they were.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
reason = "change CR1 is made in metal and vias on release 1.2's spare cells; cells, places, pins, outline and clock tree stay those of release 1.2"

# RAM macros of the kit, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["build/cr1/src/rtl/ram_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/cr1/src/rtl/ram_models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after the first global placement; scan_out is tied low in the RTL"

# Reset sweeps, beyond the twelve runs that the design description holds
[[extra_bench]]
top = "frx_tb"
files = ["build/cr1/src/tb/frx_tb_pkg.sv", "build/cr1/src/tb/frx_tb.sv"]
plusargs = ["+test=reset_rx", "+test=reset_core", "+test=reset_both"]

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "apb_rst_n"]
reason = "each reset is asserted asynchronously and released through a three-flop synchronizer in every domain that reads it"

# rx_pclk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_write.wptr_gray*"]
reason = "Gray write pointer of each deskew FIFO, one bit changes per written word"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_write.skp_toggle*", "g_lane*.u_lane_write.error_toggle*"]
reason = "toggle events of each lane, one change per event"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_in.flush_ack*"]
reason = "level acknowledge of the four-phase flush handshake"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane_write.skp_index*"]
reason = "SKP write index, held from its toggle until the next scheduled SKP set, read after the synchronized toggle"

# core_clk to rx_pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_read.flush_req*"]
reason = "level request of the four-phase flush handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.lane_map*", "u_apb.lane_reverse*", "u_apb.skp_interval*"]
reason = "configuration held stable while the flush request is high and captured under the synchronized request"

# apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req*", "u_apb.reg_req*", "u_apb.cfg_ack*", "u_apb.reg_ack*"]
reason = "level requests and acknowledges of the four-phase register handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.map_lo_reg*", "u_apb.map_hi_reg*", "u_apb.reverse_reg*", "u_apb.skp_reg*", "u_apb.nak_reg*", "u_apb.realign_sent*"]
reason = "configuration held in apb_clk while the configuration request is high, loaded in core_clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_index*", "u_apb.reg_write*"]
reason = "core register access held while its request is high, decoded in core_clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_rdata*"]
reason = "core register read data held while the acknowledge is high, taken in apb_clk under the synchronized acknowledge"

# Functional ports in shift mode, timed against scan_clk with the scan ports' budget
[[timing.port]]
name = "pipe_rx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "arb_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "nak_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Release 1.1's goals, which stay those of releases 1.2 and 1.2.1
[[goal]]
figure = "placed_cells"
max = 105000

[[goal]]
figure = "cell_area_um2"
max = 15830.0

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 79.0

[[goal]]
figure = "power_mw"
max = 250.77

# Metal only: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of release 1.2.1, committed as generated files of make cr1-views (flow/views.tcl)
[[rebuilt]]
committed = "views/frx-cr1/frx.lef"
built = "build/eco/cr1/views/frx.lef"

[[rebuilt]]
committed = "views/frx-cr1/frx_*.lib"
built = "build/eco/cr1/views/frx_*.lib"

[[rebuilt]]
committed = "views/frx-cr1/frx_*.sdc"
built = "build/eco/cr1/views/frx_*.sdc"
