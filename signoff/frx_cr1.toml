# frx with change CR1: the sources patched by the bench change of the NAK order test and by eco/cr1.patch
# in the build folder (make cr1), synthesized afresh and laid out on frx's outline (make cr1-route)
name = "frx-cr1"
include = "signoff/frx.limits.toml"
design = "build/cr1/design.json"

[files]
synth = "build/cr1/synth/frx.v"
def = "build/cr1/flow/6_final.def"
gds = "build/cr1/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_shift.sdc"]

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

# Release 1.1's goals, which stay those of every later release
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

# Hand-off views, committed as generated files of make cr1-views (flow/views.tcl)
[[rebuilt]]
committed = "views/frx-cr1/frx.lef"
built = "build/cr1/views/frx.lef"

[[rebuilt]]
committed = "views/frx-cr1/frx_*.lib"
built = "build/cr1/views/frx_*.lib"

[[rebuilt]]
committed = "views/frx-cr1/frx_*.sdc"
built = "build/cr1/views/frx_*.sdc"
