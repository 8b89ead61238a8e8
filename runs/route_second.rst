Second routed build
===================

Run R2 is ``make route`` from a clean clone after two changes that the first whole sign-off run (SO1,
on R1) called for. Everything else, the netlist included, is as in R1.

Cause and fix
-------------

SO1's electrical check found five pins over the 320 ps slew limit at SS, in both modes::

    fail slew/func/SS: 5 pins over; worst _123557_/A1 0.3641 ns (at most 0.32), _095844_/A 0.3361 ns (at most 0.32)

All five sit on one net, the inverted ``test_mode`` that selects the three test clock muxes (the
OA222 cells ``_123556_`` to ``_123558_``) and a few gates beside them. The clock script moves each mux to
its clock port, where the tree starts, and so stretches that net across the die. The clock stage now
inserts a repeater halfway along any static mux input whose driver stands more than 60 um from the mux.

SO1's slack check found one miss::

    fail hold/shift/FF: -0.003904 ns (at least 0), apb_pwdata[19] to u_apb.map_hi_reg[19]$_DFFE_PP_/D; 12 of 38096 endpoints miss, by 0.02092 ns in all

The flow's own extraction had read +5.2 ps there after the shift ECO, which repairs to a 5 ps margin.
Sign-off's extraction reads these APB input paths about 9 ps worse, so the shift ECO now repairs to
15 ps.

Before and after
----------------

=======================================  ====================  ====================
Figure                                   R1                    R2
=======================================  ====================  ====================
worst setup at SS, flow's extraction     +64.3 ps              +23.6 ps
worst hold, func, flow's extraction      +5.8 ps               +6.0 ps
worst hold, shift, after the shift ECO   +5.2 ps               +15.0 ps
core_clk insertion at SS, latest         344.4 ps              342.5 ps
core_clk skew at SS                      36.3 ps               32.8 ps
offsets early at FF (rclk, wclk, RAM)    60.2, 48.0, 41.8 ps   60.2, 50.9, 54.4 ps
hold-buffer share of std-cell area       3.72%                 4.10%
SLVT share of cells                      0.79%                 0.78%
standard cells, no fill or taps          117,727               119,942
detailed route violations                0                     0
signal wire                              1.69 m                1.73 m
=======================================  ====================  ====================

A shift-mode variant of the clock script, run on R2 but not yet in the repository, measured
scan_clk, which drives every tree in mode shift: 506.9 ps mean and 529.1 ps latest at SS (330.7 and
347.6 ps at FF), 36.3 ps of skew. That misses the 350 ps insertion limit, which holds for every clock.
scan_clk crosses a chain of six buffers from its south port to the three clock muxes, which the clock
stage moves to the functional clock ports, before the functional trees begin.

The setup figure moved by 40 ps with a change that touched only the mux select nets and the hold cells.
The clock tree and repair were redone from the placed database, and their result is that sensitive. The
sign-off timing of R2 is recorded in *First whole sign-off*.
