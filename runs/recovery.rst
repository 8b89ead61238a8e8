Area, cell and power recovery
=============================

This record follows the recovery of standard-cell area, cell count and standard-cell power on the
outline, pins and clocks of release 1.0. The bench, the floorplan, the pin order, the clock entry and
the flow's setup and hold margins stay as they were.

Baseline
--------

The baseline is release 1.0 as sign-off measured it in SO4 (on R6) and again in SO6 (on R7, a clean
checkout of c45ffc8 with the same DEF digest). The figures are those of SO6's report:

==============================  ==============
Figure                          Release 1.0
==============================  ==============
``placed_cells``                114,067
``cell_area_um2``               16,661.4
``power_mw``                    250.77
``macro_power_mw``              167.65
standard-cell power             83.12 mW
of which clock                  11.99 mW
of which sequential             26.08 mW
of which combinational          45.04 mW
``synth_cells``                 90,017
==============================  ==============

Sign-off computes power at TT from the bench's switching activity on the routed netlist. The RAM
figure comes from the kit's placeholder views, which charge every clock edge, so no target rests on
it.

Standard-cell power of 1.0
--------------------------

``scripts/power_breakdown.py`` groups sign-off's per-instance power table by cell class and by unit.
A cell that synthesis names without hierarchy goes to the unit of the nearest register that it feeds
(``--netlist``), and a cell that the layout adds goes to the class that its name gives. SO6's table
(83.12 mW in 114,067 cells) reads:

==================================  =========  ========
Cell class                          Cells      mW
==================================  =========  ========
scan flip-flops                     17,357     26.07
buffers                             18,266     25.56
logic gates                         52,830     19.19
inverters                           24,533     12.24
clock gates                         10         0.04
other flip-flops                    18         0.02
tie cells                           1,053      0.00
==================================  =========  ========

==================================  =========  ========
Unit or layout class                Cells      mW
==================================  =========  ========
clock tree (layout)                 830        11.95
``u_lane_in``                       12,669     7.87
``u_crc_post``                      14,444     7.48
``u_fec_correct``                   8,609      7.42
``u_out``                           9,429      7.24
slew and load repair (layout)       4,788      6.93
``u_crc_raw``                       12,907     6.31
timing repair buffers (layout)      7,135      6.18
``u_hold_buffer``                   6,815      4.96
``g_lane[*]``                       8,844      4.49
``u_deskew_read``                   3,227      2.36
hold cells (layout)                 8,034      2.23
``u_fec_syndrome``                  3,718      2.15
top level                           2,138      1.46
logic rebuilt by repair (layout)    2,222      1.38
port buffers (layout)               2,204      1.29
``u_verdict``                       3,518      0.91
``u_counters``                      1,338      0.31
``u_apb``                           1,164      0.19
reset synchronizers                 34         0.00
==================================  =========  ========

The flip-flops and the clock tree take 38 mW between them, and the buffers that the layout adds take
16.7 mW, a fifth of the whole.

Cells that the layout adds in 1.0
---------------------------------

``scripts/cell_breakdown.py`` on R7's stages gives 26,266 added cells (2,352.2 um2) of 114,067. The
class that it called "others" is the logic that setup repair rebuilds, named ``remap``: 1,321 cells in
placement and 934 on the global routes.

============================  ========  ========  ==================================================
Class                         Cells     um2       Stages
============================  ========  ========  ==================================================
hold cells                    7,999     649.0     clock tree 5,803, shift ECO 1,079, global route 901
timing repair in placement    6,450     451.1     placement
fanout and slew repair        4,788     481.5     placement 4,692
rebuilt logic ("others")      2,257     298.9     placement 1,323, global route 934
port buffers                  2,204     161.9     placement 2,188, clock tree 16
tie cells                     1,053     46.1      first placement
clock tree cells              830       209.4     clock tree
setup repair                  685       54.5      clock tree
============================  ========  ========  ==================================================
