First routed build
==================

Run R1 is ``make route`` from a clean clone: the two-stage FEC netlist with the second copy of the
corrected half for the post-FEC CRC tree (90,041 cells, 17,375 registers), through the clock tree,
global route with repair, shift-mode hold repair, detailed route, both ECO stages and the final views,
at four threads in about ten minutes. The sign-off run on it is recorded in *First whole sign-off*.

Placement
---------

The second copy of the corrected half was the one RTL change between runs P2 and R1. In a placement of
the same netlist before the clock tree, the worst core_clk setup went from -52.9 ps to +19.3 ps, and the
post-FEC CRC tree left the list of failing endpoints. rx_pclk read -31.7 ps on two endpoints of the SKP
compare, inside the 50 ps bar.

Clock tree
----------

Measured by the project's clock script on the routed database, midway between early and late arrival,
extracted wires:

========  ======  =========  =========  =========  ========
Clock     Corner  Registers  Mean (ps)  Last (ps)  Skew (ps)
========  ======  =========  =========  =========  ========
core_clk  SS      13,300     322.0      344.4      36.3
core_clk  FF      13,300     208.1      224.6      25.4
rx_pclk   SS      3,928      316.5      323.3      13.1
rx_pclk   FF      3,928      202.0      207.1      10.4
apb_clk   SS      147        305.0      306.2      1.8
apb_clk   FF      147        197.3      198.6      2.2
========  ======  =========  =========  =========  ========

Every clock stays under 350 ps of insertion at SS and 80 ps of skew.

==============  ========  =====  ============  ============  ============
Offset          Clock     Sinks  Asked at FF   Early at FF   Early at SS
==============  ========  =====  ============  ============  ============
deskew_rclk     core_clk  16     60 ps         60.2 ps       103.3 ps
deskew_wclk     rx_pclk   16     50 ps         48.0 ps       80.7 ps
hold_ram_clk    core_clk  8      50 ps         41.8 ps       72.8 ps
==============  ========  =====  ============  ============  ============

The hold RAM branch came out 8 ps short of its target at FF, at the edge of the clock script's
tolerance. The slacks on both sides of every offset are in *Kenmare-FRX clock offsets*.

Routing and timing
------------------

Global routing ended with 3,888 gcell edges over the adjusted capacity (75% of the tracks) by 4,021
tracks, none over the full capacity, and detailed routing ended with 0 violations and 0 antenna
violations. Signals use M2 to M7, 1.69 m of wire in all.

The flow's own extraction after detailed routing read a worst setup slack of +64.3 ps at SS and a worst
hold slack of +5.8 ps in mode func, so the timing ECO had nothing to repair. In mode shift the hold
slack was -3.9 ps on the chain heads, and the shift ECO brought it to +5.2 ps.

Area
----

The project's cell-share script on the final DEF counts 117,727 standard cells without fill and taps
and 16,766 um2 of standard-cell area. Hold buffers take 624 um2, 3.72% of it, against the 10% limit.
931 cells (0.79%) are SLVT, all in the clock trees, against the 25% limit. Cells, taps and RAMs fill
53.3% of the 62,448 um2 core.
