First placement
===============

Run P1 took the netlist of run S1 (three FEC stages) through floorplan, scan swap, power grid, a first
placement, scan stitching and the timing-driven placement with ``make place`` at four threads, in about
95 s. Run P2 repeated it on the two-stage netlist.

Floorplan
---------

The netlist's 12,678 um2 of standard cells and 16,194 um2 of RAM at 47% give a core of
217.728 x 285.120 um (62,079 um2, 1.31:1) inside a die of 222.048 x 289.440 um. The starting utilization
is 46.5% and the placed one 51.2%.

A first trial at a placement density of 0.62 gave core_clk WNS of -103, -70 and -36 ps over three seeds,
against -24, -39 and -18 ps at 0.55, so the flow places at 0.55. A trial with only a 6 um soft blockage in
the gaps between stacked hold RAMs left 12,047 gcell edges over the adjusted capacity, with 136% at the
hold channel's mouths. Blocking each whole gap brought that to 5,120, and the final floorplan to 2,827,
none over the full capacity.

Timing
------

=====  ==========  ===============  ===============  ===============
Run    Check       core_clk         rx_pclk          apb_clk
=====  ==========  ===============  ===============  ===============
P1     setup, SS   +4.2 / 0         +32.9 / 0        +5,147.7 / 0
P1     hold, FF    -1.4 / -23.2     -6.4 / -264.9    +14.6 / 0
P2     setup, SS   -54.0 / -414.3   -48.2 / -477.0   +5,105.3 / 0
P2     hold, FF    -2.4 / -34.3     -6.9 / -210.9    +14.7 / 0
=====  ==========  ===============  ===============  ===============

Figures are WNS / TNS in ps, with ideal clocks. Hold is repaired after the clock tree.

In both runs the worst core_clk paths end at ``u_crc_post.out_remainder``. Each corrected data bit of
``u_fec_correct.out_data`` feeds about half of the 48 remainder trees, so it spends about 340 ps in its
fanout buffers, 130 to 230 ps in the gate that selects the half and zeroes the FEC bytes, and about 400 ps
in seven levels of XOR. In P2 the raw CRC tree and the FEC syndrome tree from the RD register follow a few
ps behind. The worst rx_pclk path of P2 runs from a lane crossbar output flop at 228 ps of slew into the
64-bit SKP compare of ``g_lane[0].u_lane_write``. Neither path depends on the FEC stage count. The first FEC
decode stage of P2, which holds the log tables and the subtraction, had +7.5 ps.

Between P1 and P2 the worst paths moved by about 50 ps on nearly equal netlists, so the placer's
spread is as large as the difference between the two settings. P2 stays within the 50 ps bar on rx_pclk and
misses it by 4 ps on core_clk. The clock tree stage repairs setup on these paths by sizing, which the
placement stage does not.

What was not checked
--------------------

No parasitics were extracted. The RAM paths rest on the typical-only views with a 10% derate.
