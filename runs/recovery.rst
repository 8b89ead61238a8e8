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

Causes
------

Each class was read from the stage logs and the routed netlists before it was changed.

Timing repair in placement (6,450 cells)
  Setup repair in placement first sizes cells, which took R7 from -264 ps to +2.9 ps with 26
  endpoints still short of the repair's own target (the 10 ps margin and an allowance for wires).
  Its buffering pass then added 7,457 buffers to reach +52 ps. The scan flops were all SDFHx1,
  because the layout's dont-use list barred every ``SDF*`` cell, so repair could not size a weak flop
  output up and buffered it instead: 1,700 of the 3,993 trees of these buffers start at an SDFHx1.

Fanout and slew repair (4,788 cells)
  ``repair_design`` in placement found 3,274 slew and 97 capacitance violations and added 6,548
  buffers. 2,132 of the buffers that stayed hang on an SDFHx1 output, most of them between the flop
  and both its next scan input and the inverter behind it. The rest serve real fanout: the deskew
  read data (``u_deskew_read.rd_data``, 23 loads a bit over up to 89 um), the lane input data, the CRC
  data into the FEC stage, and inverters behind flops that feed wide mux trees.

Rebuilt logic, the former "others" (2,257 cells)
  These are the cells named ``remap``: logic that setup repair rebuilds (959 cones in
  placement), 1,323 of them in placement and 934 on the global routes.

Port buffers (2,204) and ties (1,053)
  The port buffers are one BUFx3 on every switching input and output (1,089 and 1,099) and the scan
  inputs' 16. Sign-off's electrical check asks for a buffer on every digital port, so they stay. Of
  the ties, 1,024 held the write masks of the sixteen deskew RAMs at 1, one tie cell a pin.

Hold cells (7,999)
  ``scripts/hold_causes.py`` follows each chain of hold cells to the pins it pads. In R7, 3,406 of
  the 8,034 hold cells pad scan inputs. Every padded scan link joins two flops on different leaf
  nets of the tree: of 8,206 links within one leaf none needed padding, of 9,132 links between
  leaves 2,915 did. The chains had been stitched by place before the tree existed, so a chain
  crossed from leaf to leaf at almost every other link. The other 4,628 hold cells pad data pins,
  1,891 of them: 786 behind a register of another leaf and 1,105 behind logic. The clock stage's
  5,803 hold cells and the shift ECO's 1,079 share the cause on the scan links (2,280 and 666 of
  them), the shift ECO adding cells where ``scan_clk``'s tree in shift skews the leaves differently.
  Every hold cell was a BUFx2 or BUFx4, because the dont-use list also barred the kit's delay cells.

Inverters behind flip-flops (14,177 in the layout, 20,097 in synthesis)
  ``scripts/inverter_classes.py`` sorts the inverters of the 1.0 netlist by what they read and feed:
  4,127 sit between two registers (QN to D), 2,151 drive ports, RAM inputs and clock gates, 4,956
  are logic to logic, and 8,863 take a QN into logic. Of the last, only 27 feed a gate whose
  complemented form exists among the usable cells. The rest feed AO32, AO332 and AO221 mux trees,
  most of which read both polarities of the same registers, so the inversion can't move through
  them. The registers keep their polarity, which sign-off's RTL comparison and the equivalence check
  need, and no flip-flop with a true output has a scan twin.

Changes
-------

* The layout's dont-use list bars ``SDFL*`` instead of ``SDF*``, so repair can size a scan flop up to
  SDFHx2, x3 or x4 (0.015 um2 more for x2) instead of buffering it.
* Once the trees stand, the clock stage orders each chain again, leaf group by leaf group, with the
  nearest group next (``flow/scan_order.tcl``). Each chain keeps its flops, its domain, its first
  and its last flop. In R10, links between leaves fell from 8,686 to 1,446, and the hold cells on scan
  links from R7's 3,406 to 464.
* Hold repair takes the delay cells HB1xp67 to HB4xp67, which the dont-use list frees for hold
  repair alone.
* Each RAM's constant pins share one tie cell of each kind, on a net kept whole (58 ties).
* Synthesis and layout may use the half-drive XOR2xp5 and XNOR2xp5, a fifth smaller than the x2
  gates. The CRC and FEC trees take them, synthesis rebuilds many mux and inversion pairs as XNOR
  gates, and the synthesized standard cells fell from 90,021 to 86,892 and from 13,104.1 to
  12,645.0 um2. The routed XOR trees still pass setup at SS.
* The core is held at the outline frozen with the RTL (``CORE_SIZE``). Without it the smaller
  netlist sized a core 1.7 by 2.2 um smaller and every pin moved.
* Placement repair bounds every net's fanout at 64. On the frozen outline the scan_en tree had come
  out with seven nets of 65 pins, one more than the floorplan check allows, and the only other net
  above 64 was one OR2x6 with 114 loads.

The flow's margins are unchanged: 10 ps setup and hold in placement, the clock stage and global
routing, 5 ps in the routed ECO and 15 ps in the shift ECO.

Trials
------

Every trial ran the whole flow at four threads from the netlist named. Cells and area are
``scripts/cell_breakdown.py``'s final standard cells, setup and hold the flow's own routed figures
before the ECOs, and the overflow the gcell edges over the adjusted capacity after global routing
(no trial had an edge over the full capacity; R7 had 10,343). Power is sign-off's standard-cell power,
from a run of the power check alone (C6's on a copy with the tie names apart, and C13's from the
whole run SO8). C6, C8, C10 and C11 ran on the die that the smaller netlist sized, 1.7 by 2.2 um
smaller than 1.0's, and C12 repeats C6 on the frozen outline.

====  ===================================================  ========  ========  =======  =====  ========  ========
Run   Change                                               Cells     um2       Setup    Hold   Overflow  Power mW
====  ===================================================  ========  ========  =======  =====  ========  ========
R7    release 1.0                                          114,067   16,661.4  +45.9    +5.3   10,343    83.12
C1    scan flops may be sized up                           109,803   16,716.8  +62.6    +1.1   13,571    not run
C2    C1, placement repair sizes first, no rebuilt logic   112,530   16,638.6  +26.5    +4.0   12,500    not run
C3    C1, chains ordered by clock leaf                     106,389   16,320.7  +45.9    +5.3   11,529    82.74
C4    C3, tree skew bound 25 ps instead of 60 ps           106,651   16,449.7  +59.4    +6.4   12,186    not run
C5    C3, delay cells for hold, one tie per RAM            106,943   16,127.8  +63.3    +2.4   8,586     not run
C6    C5, half-drive XOR and XNOR gates                    104,332   15,689.2  +35.7    -1.8   4,449     75.37
C7    C5, placement repair by few cells                    109,166   16,184.5  +68.6    +5.9   7,081     not run
C8    C6, placement repair by few cells                    104,573   15,715.3  +69.6    +1.7   5,074     not run
C9    C6, power recovery on the global routes              stopped   stopped   stopped         stopped   not run
C10   C6, synthesis prices signals read in both phases     104,603   15,821.4  +85.8    +4.5   2,159     73.31
C11   C6, scan flops held at x1                            104,748   15,689.1  +21.9    +6.7   4,515     75.46
C12   C6 on the frozen outline, commit 122044c             103,810   15,699.4  +66.8    +7.0   4,531     76.15
C13   C12, fanout bound 64 in placement, commit 86f5e7a    104,196   15,696.3  +69.6    -11.4  4,485     75.41
====  ===================================================  ========  ========  =======  =====  ========  ========

What each trial showed:

* C1 removed placement's buffering pass, since sizing alone reached +47 ps, but repair_design's
  slew buffers grew to 6,648 cells and 827 um2, so the area rose.
* C2 only moved the work: setup repair on the global routes added 2,344 cells and hold repair
  9,641.
* C3 cut the hold cells from C1's 8,296 to 5,254, and those on scan links from R7's 3,442 to 766. Its
  power check read 82.74 mW: the sized flops added 1.8 mW of sequential power, and the combinational
  power fell by 2.2 mW.
* C4 did not cut hold cells (3,762 in the clock stage against C3's 3,781) and cost 129 um2.
* C5 halved the hold cells' area (223.5 um2) and removed 1,009 ties, but placement's sizing pass ended
  at +1.5 ps with 9 endpoints short of the target, and its buffering pass returned with 5,497 cells.
* C6 met all three targets in the flow. Its sign-off slack and electrical run read +46.7 ps of setup,
  +9.3 ps of hold and 13 of 13 electrical items, and its first power check failed only because a tie
  cell and its net shared one name, which a netlist reader refused (C6 repeated with the names apart
  gave the power figure above).
* C7 and C8 moved placement's buffering into the clock stage (5,525 and 3,765 cells) with no gain in
  cells or area.
* C9, ``repair_timing -recover_power`` after setup repair on the global routes, changed no cell and
  was stopped.
* C10, a synthesis setting that prices signals read in both phases, cut 6,000 inverters in a first
  synthesis of the 1.0 RTL (86,214 cells, equivalence proved) and here gave the lowest power, 73.31 mW. Beside the half-drive
  XOR gates its netlist had 1,560 more cells and 239 um2 more than C6's, and its routed area came
  within 9 um2 of the target, so it was not taken.
* C11 showed what the sized flops buy: 416 fewer cells, 0.1 mW less power and 14 ps more setup.
* C12 ran on the outline of 1.0. On the outline of 1.0 the same netlist placed at 46.2% starting
  utilization, and the clock stage's setup repair took over the buffering that placement had done
  in C6 (4,471 cells). Its scan_en tree failed the floorplan check in CI by one pin.
* C13 is the flow of 1.1. Its routed hold of -11.4 ps before the ECOs came to +6.5 ps after the
  routed ECO, and the shift ECO padded shift hold to +15.1 ps.

Before and after
----------------

R9 is the build of commit 86f5e7a from a clean checkout, the flow of 1.1. Its final DEF has C13's
digest (``6fed9109ff9d61cdfa65315407debd6f``), so its cells are C13's, and its power is that of SO8,
the whole sign-off run on it.

============================  ========  ========  ========  ========
Cells that the layout adds    1.0       1.0 um2   1.1       1.1 um2
============================  ========  ========  ========  ========
hold cells                    7,999     649.0     3,990     307.7
timing repair in placement    6,450     451.1     0         0.0
setup repair                  685       54.5      5,403     413.5
fanout and slew repair        4,788     481.5     4,962     468.2
rebuilt logic                 2,257     298.9     1,407     158.7
port buffers                  2,204     161.9     2,204     161.6
tie cells                     1,053     46.1      44        1.9
clock tree cells              830       209.4     829       212.1
all added                     26,266    2,352.2   18,839    1,723.7
synthesized cells kept        87,801    14,309.2  85,357    13,972.6
final standard cells          114,067   16,661.4  104,196   15,696.3
============================  ========  ========  ========  ========

The synthesized cells kept include the scan flops, which the layout swaps in at 0.073 um2 more
each, and the flops that repair sized up.

Standard-cell power by class, in mW, from SO6 and SO8:

==================================  ========  ========
Cell class                          1.0       1.1
==================================  ========  ========
scan flip-flops                     26.07     27.94
buffers                             25.56     23.89
logic gates                         19.19     14.38
inverters                           12.24     9.10
clock gates and other flops         0.06      0.11
all standard cells                  83.12     75.41
==================================  ========  ========

By unit, in mW:

==================================  ========  ========
Unit or layout class                1.0       1.1
==================================  ========  ========
clock tree (layout)                 11.95     11.82
``u_lane_in``                       7.87      8.62
``u_out``                           7.24      7.42
slew and load repair (layout)       6.93      7.24
``u_fec_correct``                   7.42      7.19
timing and setup repair (layout)    6.18      5.52
``u_hold_buffer``                   4.96      5.23
``u_crc_raw``                       6.31      4.73
``g_lane[*]``                       4.49      4.42
``u_crc_post``                      7.48      4.13
``u_deskew_read``                   2.36      2.86
``u_fec_syndrome``                  2.15      1.98
port buffers (layout)               1.29      1.24
``u_verdict``                       0.91      0.92
hold cells (layout)                 2.23      0.65
top level                           1.46      0.53
logic rebuilt by repair (layout)    1.38      0.42
``u_counters`` and ``u_apb``        0.50      0.50
==================================  ========  ========

The CRC trees lost 4.9 mW to the half-drive XOR gates, whose inputs load their drivers less, and the
hold cells 1.6 mW. The sized flops cost 1.9 mW of their own. Sign-off splits the 75.41 mW into 11.88
mW of clock, 27.95 mW sequential and 35.58 mW combinational (SO8), against 11.99, 26.08 and 45.04 mW
in 1.0. The RAM figure fell from 167.65 to 167.18 mW with the bench's activity on their pins; no
target rests on it.

Abstract pins
-------------

``scripts/compare_pins.py`` compares the abstract that the views step writes from C13's routed
database (equal to R9's) with R7's abstract of release 1.0: all 2,213 pins and their 2,252 shapes,
the supply straps included, are unchanged, and so is the size of 223.344 x 289.440 um. C12 gave the
same result. The script fails on a copy with one pin moved by a track. C6, on the die that its netlist
had sized, failed it on 2,205 pins, which led to the frozen outline.

Open items
----------

None of the targets is missed. The standard-cell figures still count 17,357 scan flops at 6,370 um2 and
28 mW, which only fewer registers or clock gating could reduce; both change the architecture and were
not tried. The inverters between two registers (4,127) and those into ports and RAMs (2,151) remain,
because the registers keep their polarity and no flop with a true output has a scan twin.
