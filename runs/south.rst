frx-south
=========

``frx-south`` is release 1.2.1's function on a wide outline with the PHY on the south edge
(*Kenmare-FRX receive path*, section Derivative frx-south). This record follows its first builds, from
the trial floorplan to the layout that sign-off judged. Every build ran the whole flow at four threads
from the patched sources' own synthesis (87,230 cells, 28,844 um2 with the RAMs).

Trial floorplan
---------------

R18 placed the plan's floorplan as it stands: a south band of 22.68 um, the row of deskew RAMs, a
datapath band of 54.08 um, the four hold stacks and an output strip of 12.6 um. Placed timing met setup
with ideal clocks (``core_clk`` +60.6 ps, ``rx_pclk`` +143.1 ps at SS) and had 133 hold misses in
``rx_pclk`` down to -3.9 ps, which the clock stage repairs. The placed congestion report counted 8,137
gcell edges over the adjusted capacity, by 8,836 tracks, with no edge over the full capacity. That is
1.8 times ``frx``'s 4,564 edges. The router's summary::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 130% near
    (111.7, 158.5) um. With 192 tracks over 115% and 0 gcell edges short of free tracks

.. image:: frx_south_placed.png
   :width: 480

.. image:: frx_south_congestion.png
   :width: 480

The first picture is the placement of R19, which differs from R18's only where the south and north pins
moved (``make image-frx-south`` with ``IMAGE_FROM_DEF``). The cells fill the middle of the datapath band
and the strips between the hold stacks and leave the west end of the datapath band and the corners of
the south band nearly empty. The map shows the gcells over capacity of R18's placed global route over
the RAMs (yellow one track over, red four or more, ``make congestion-map``). The hot spots are two.
Vertical demand rises in the middle of the south band and through the deskew channels of lanes 7 to 10,
where the lane crossbar meets the clock entry. In the hold region the worst spot is the gap between
group 1's two RAMs at its pin edge, where wires cross the stack horizontally, and the channel of group 1
beside it. The datapath band itself is not the worst place, so the floorplan was routed as it stands.
Global routing ended with no edge over the full capacity and -20.7 ps of setup on its own estimate. R18
routed with no violation left after the ECOs, at +46.9 ps of setup and -6.9 ps of hold before the routed
ECO, +5.6 ps after it and +14.9 ps in shift after the shift ECO.

Pins clear of the straps
------------------------

The floorplan check on R18's placement found 206 of the 2,097 south and north pins on tracks under an
M5 strap or within one track of it. The strap plan of the floorplan script took the strap offset of the
grid script (0.3 um) as the west edge of each VDD and VSS pair, where the grid script centres the first
strap on it, so the pair spans 0.24 to 0.552 um of every 2.7 um. R19 moved the pins to tracks clear of
the real straps (``PIN_STRAP_TRACKS`` 0.24 um) and froze the outline at 284.256 x 216 um, as R18 had
sized it. The floorplan check then passed on every item.

Shift skew
----------

The project's clock script on R19 failed one target::

    scan_clk   ss         17375     315.0     246.8     335.1      88.3
    clock targets missed: scan_clk skew 88.3 ps at SS

In shift, ``scan_clk`` drives all three trees, and ``apb_clk``'s 147 registers, whose tree runs about
215 um from the south entry to the APB block by the west edge, arrived 72.5 ps before ``core_clk``'s at
SS. The clock stage had balanced ``apb_clk`` to 12.7 ps under ``core_clk`` at FF on placement
estimates, but routed, ``apb_clk`` came out 16.3 ps earlier and ``core_clk`` 13.4 ps later than
estimated. R20 balances ``apb_clk`` 20 ps later than the latest tree (``CTS_BALANCE_LEAD``), which took
it five delay cells instead of three.

==============================  ========  ========
Clock script, SS                R19       R20
==============================  ========  ========
core_clk mean arrival           315.9 ps  315.4 ps
apb_clk mean arrival            243.4 ps  281.8 ps
scan_clk skew in shift          88.3 ps   48.4 ps
core_clk skew in func           24.2 ps   22.8 ps
==============================  ========  ========

Port budgets against the reference that sign-off takes
------------------------------------------------------

The constraints count every port budget from a reference register nearest the mean clock arrival,
which the sign-off command's SDC helper picks when the constraints are read. Each layout stage read
the constraints before it had any wires, so the flow picked its reference on unwired clock trees,
while sign-off picks it after reading its SPEF. On ``frx``'s release layout (R17) the flow's shift ECO
took ``u_out.raw_data[11]``, 0.1 ps from the unwired mean at FF but 12.4 ps late once wired, because
its clock gate's branch is long. Sign-off took ``u_out.direct_data[122]``, 0.01 ps from its mean. On
the path from ``scan_in[11]`` to ``u_hold_buffer.g_stream[0].data[14]``, in shift at FF, the terms were
these (trials Q1 and Q2, on copies of R17's database and SO14's files):

===================================  ===========================  ==========================  =========
Term at FF (ps)                      Flow, reference unwired      Sign-off SO14               Effect
===================================  ===========================  ==========================  =========
launch at the reference, early       196.81 (``raw_data[11]``)    186.37 (``direct_data``)    +10.43
port to the scan input               51.27                        49.61                       +1.66
capture clock                        221.62                       221.11                      -0.51
library hold                         1.84                         2.17                        +0.33
slack                                +16.61                       +4.70                       +11.91
===================================  ===========================  ==========================  =========

With ``PORT_REFERENCE_ON_WIRES`` set, each stage estimates or extracts its wires before it reads the
constraints and again after, and the flow then read +4.93 ps on the same path (Q2), within 0.23 ps
of sign-off. The setting is 0 for ``frx``, whose stages issue exactly the commands they did before, so
its final DEF keeps release 1.2's digest (build V2 of commit 1c1964d). R23 is R20 with the setting on.
Its routed figures before the ECOs were +72.4 ps of setup and +6.0 ps of hold, so the routed ECO had
nothing to repair, and the shift ECO padded shift hold from 6.0 to 15.0 ps.

Cells and area
--------------

Release 1.1's goals bind on ``frx-south`` too: 105,000 placed cells and 15,830 um2 of standard cells.
R19 ended with 106,864 cells and 15,907.3 um2, 2,627 cells more than ``frx``'s 104,237 on a synthesized
netlist of the same size (87,210 cells against 86,892). By ``scripts/cell_breakdown.py`` the excess lies
in two classes, slew and load buffers (6,947 against 5,018) and hold cells (4,416 against 3,495). Of the
slew buffers, 2,485 stand between the hold stacks (y 100 to 220 um), against 382 in ``frx``'s hold
columns. The FEC correction and the post-FEC CRC, which ``frx`` keeps in its datapath column, spread
up between the stacks on ``frx-south``, since the strips beside the stacks offer placement room that
``frx``'s narrow hold channel does not. Of the hold cells, 297 pad scan links within one clock leaf,
against 34 on ``frx``. R23, with the port reference on wires, padded 90, and the cause of the rest is
not explained yet.

====  ==========================================================  ========  ==========  =========
Run   Change                                                      Cells     um2         Setup ps
====  ==========================================================  ========  ==========  =========
R19   plan's floorplan, pins clear of the straps                  106,864   15,907.3    +70.3
R20   R19, ``apb_clk`` balanced 20 ps later                       107,452   15,874.2    +49.7
R21   R20, soft blockages over the strips beside the hold stacks  stopped   stopped     stopped
R22   R20, placement density 0.62 instead of 0.55                 107,406   15,830.7    +19.5
R23   R20, port reference on wires                                106,788   15,846.2    +72.4
R24   R23, router violations routed again                         106,788   15,846.2    +72.4
R25   R24, placement density 0.62                                 105,572   15,787.5    +61.6
R26   R24, placement density 0.68                                 stopped   stopped     -88.4
====  ==========================================================  ========  ==========  =========

R21 tested the cause directly: with the strips blocked, placement added 3,363 cells more than R20's, so
the logic between the stacks is where it serves its nets best, and the blockage was dropped. R22 packed
the placement tighter, which ended 46 cells and 43.5 um2 below R20 but cost 30 ps of setup. R25 packed
R24 the same way. Against R24, the denser placement needed 367 fewer hold cells and 361 fewer slew
buffers, and R25 ended with 105,572 cells and 15,787.5 um2, inside the area goal and 572 cells over the
cell goal, at +61.6 ps of setup. R26 went on to 0.68, and its global routes crowded 19% of the die and
missed setup by 88.4 ps, so the flow stopped it ahead of detailed routing. The cell goal therefore stayed
open, and the area goal with it while the flow kept R24's density, which SO17 and SO18 judged.
Setup figures in the table are the flow's, before the ECOs, and R26's is its global routes' at the
start of detailed routing.

On the netlist with the NAK order fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R30, the first build of the fixed netlist at R24's settings, ended with 106,260 cells and 15,863.0 um2
(SO21). Against ``frx``'s R30 on the same RTL, ``scripts/cell_breakdown.py`` gives it 2,145 more slew
and load buffers (6,944 against 4,799) and 1,481 more hold cells (4,840 against 3,359). Of its hold
cells, 1,531 came at global route, against 287 on ``frx``, and 1,166 of those pad the D pins of the hold
buffer's stream registers ``u_hold_buffer.g_stream[*].data``, where each stage feeds the next through
no logic and each stage has a clock gate of its own. The slew buffers sit on the same long nets as in
R19: the FEC correction's ``crc_data``, the deskew read data and the lane input registers, whose loads
spread up between the hold stacks.

Seven builds of the whole flow at four threads, each in a clean clone with R30's synthesized netlist,
tried a denser placement again and the last step of the setup repair on the global routes. That step,
the last gasp, closes near misses; ``repair_timing -skip_last_gasp`` leaves it out.

====  ====================================================  =========  ==========  =================
Run   Change                                                Cells      um2         Setup, hold ps
====  ====================================================  =========  ==========  =================
R36   R30, last gasp on the global routes left out          106,260    15,863.0    +61.3, +7.0
R37   R30, placement density 0.62                           stopped    stopped     -56.5 on the
                                                                                   global routes
R38   R37, last gasp on the global routes left out          104,941    15,763.9    +69.3, +7.6
R39   R38, chains ended near the scan edge                  stopped    stopped     -60.7 on the
                                                                                   global routes
R40   R37, chains ended near the scan edge                  105,008    15,708.9    +44.2, +6.3
R41   R39, route stage floor at -80 ps                      105,002    not kept    +36.0, +7.8
R42   R40 from the committed scripts                        105,008    15,708.9    +44.2, +6.3
====  ====================================================  =========  ==========  =================

R36 built R30's layout cell for cell: at 0.55 the setup repair on the global routes met without its
last gasp. R37 packed the placement as R25 did, and its placement added 603 fewer buffers than R30's
(7,507 against 8,110). The setup repair on its global routes met with +17.1 ps, but after the changed
nets were routed again the worst setup read -44.3 ps, and -56.5 ps on 17 endpoints once shift hold was
repaired, past the floor of -50 ps at which the route stage stops. R38 is R37 with the last gasp left
out. Its builds up to the clock tree equal R37's, its setup repair on the global routes changed about
1,100 cells differently, and the global routes then read +0.8 ps. After detailed routing and the ECOs it
ended with 104,941 cells and 15,763.9 um2, inside both goals, at +69.3 ps of setup and +7.6 ps of hold
in the flow's timing. Against R30 it holds 5,491 slew and load buffers (1,453 fewer) and 3,496 hold
cells (1,344 fewer, 895 of them from global route).

R38's placement fails the floorplan and scan check, which CI runs on ``frx-south`` and which was not run
on R38 before its sign-off (SO26, below)::

    FAIL scan_chains: 16 chains of 141 to 1209 flops, 17357 of 17357 flops, 48 spare flops apart, scan_en tree of 951 nets, widest 47
        chain 6's last flop stands 124.5 um from the east edge, 114.2 um behind its flop nearest the edge

This is ``frx-cr1``'s fault at the same density (*Release 1.2.2*), and the same setting mends it: with
``SCAN_END_NEAR_EDGE`` the stitch ends each chain on its strip's flop nearest the edge. R39 is R38 with
that setting, and its global routes read -60.7 ps on 17 endpoints, the worst from
``u_fec_correct.crc_data[0]``, clocked 366.1 ps late on the global routes' estimate, to
``u_crc_post.out_remainder[16]``, clocked at 319.4 ps. So leaving out the last gasp had not mended
R37's cause; it had moved the cells of one build past it. R40, the density and the chain ends without
any other change, read -23.8 ps on its global routes, routed at +44.2 ps of setup and +6.3 ps of hold,
and passed the floorplan and scan check on every item, with 105,008 cells and 15,708.9 um2. R41 took
R39 through the route stage with its floor lowered to -80 ps and ended with 105,002 cells. The last gasp
option and the lower floor are therefore not kept. R42 rebuilt R40's final DEF (SHA-256
``9c4cfee4…``) from the committed scripts: ``flow/south.mk`` sets the density of 0.62 and
``SCAN_END_NEAR_EDGE``.

R42 meets the area goal by 121.1 um2 and misses the cell goal by 8 cells. Against ``frx``'s R30 on the
same RTL it holds 539 cells more. Its layout adds 753 more (19,682 against 18,929): 631 more from setup
repair in placement and after (6,117 against 5,486), 210 more slew and load buffers and 47 more clock
tree cells, with 100 fewer hold cells; and it keeps 214 fewer synthesized cells. Where the extra setup
repair sits was not broken down. The kinds of trial so
far are the blockage of the strips beside the stacks (R21), denser placement (R22, R25, R26, R37, R40)
and the setup repair's last gasp (R36, R38, R39, R41). The cell goal stayed in ``signoff/pending`` with
R42's figure until R48 (below).

Setup repair on the global routes without buffering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R42's layout logs show where its setup repair spent cells. In placement, on ideal clocks, sizing left 16
endpoints up to 27.2 ps short, and the buffering pass that closed them inserted 4,156 buffers and
removed 806; the clock stage's repair then removed 2,185 buffers and inserted 1,972. On the global
routes, sizing alone met the target, 22.2 ps above the 10 ps margin with no endpoint short, and the
buffering pass after it still removed 1,055 buffers and inserted 1,553, for 6 ps more. The router's
repair prices area against period and does not count cells, so a pass that keeps area level can add
cells.

Six builds at four threads in clones of the repository tried the repair's pricing and that last pass.
R43 to R47 ran R42's scripts with one change each; the price settings were given to the router for the
trial alone and are not committed.

====  =========================================================  =========  ==========  =================
Run   Change                                                     Cells      um2         Setup, hold ps
====  =========================================================  =========  ==========  =================
R43   R42, repair gives slack beyond its target for area          stopped    stopped     -34.1 on the
                                                                                         global routes
R44   R42, period priced at 0.5% of area per 1%, every stage     103,879    15,852.3    +26.5, +7.6
R45   R42, period priced at the router's default, stated         105,008    15,708.9    +44.2, +6.3
R46   R42, no buffering in the setup repair on global routes     104,454    15,714.5    +64.6, +6.7
R47   R42, period priced at 0.5% per 1% on global routes only    104,511    15,711.7    +63.0, +6.1
R48   R46 from the committed scripts                             104,454    15,714.5    +64.6, +6.7
====  =========================================================  =========  ==========  =================

Setup is the flow's before the ECOs and hold the routed ECO's result in mode func. R43's placement
repair added 3 buffers, its clock stage inserted 4,596 and removed 1,672, and its global routes held
104,209 cells, 594 more than R46's at that stage, at -34.1 ps; it was stopped there. R44 ended
1,129 cells under R42 but 22.3 um2 over the area goal: its setup repairs sized cells where R42's had
buffered, and hold repair then added 5,433 hold cells against 3,302 (389.8 against 244.2 um2), 2,188
of them on the global routes; which paths the sizing made short was not traced. R45 ended with R42's cells, area and routed timing, so stating the default changes
nothing. R46 and R47 start from R45's placement and clock stage and change only the global routes'
setup repair: sizing and rebuilt logic met its target in both, no buffer was inserted or
removed, and hold repair there added 479 cells in each, against R42's 472. R46 ended with 554 cells
fewer than R42 and 5.6 um2 more, inside both goals, with setup 20.4 ps better. R46's change,
``repair_timing -skip_buffering``, is OpenROAD's own option, where R47's price is a setting that only
the router has, so R46's is kept: ``GRT_SETUP_NO_BUFFERS`` in ``flow/south.mk`` (off in
``flow/config.mk``).

R48 rebuilt R46's final DEF (SHA-256 ``b7b7b602…``) from the committed scripts, and passed the
floorplan and scan check and the project's own checks. By ``scripts/cell_breakdown.py`` its layout
adds 5,085 cells of setup repair in placement and after (3,446 and 1,639), against R42's 6,117 and
``frx``'s 5,486. R50, ``frx`` built from the same scripts in a clone, every stage but the scan stitch
(taken from R49, the release run's build of commit b3ac308), ended with R49's and R30's final DEF
(``6c53580e…``), so the setting leaves ``frx`` as it was.

Router violations after the shift ECO
-------------------------------------

R23's shift ECO left three violations of the router's own end-of-line rules on M4, between a logic net
(``_061360_``, from an XNOR under the even hold RAM of group 2 to one east of its pin keep-out) and two
read-data nets of that RAM, 0.1 um east of its pin edge::

    [WARNING DRT-9910] 3 violations are left after 17 rounds; this call does not close the route.

Sign-off's drc check on R23 passed (SO17), so the kit's rules see no error there. Another route of the
whole design, again, with both nets first or with another seed, left the same three or moved them to the
next read pins. Routing the logic net alone again, first and with its wire removed, left none. The shift
ECO now does that for every violation its route leaves, keeping the wire of a net that reaches a RAM
pin, for up to three rounds. R24, the same build with that stage, reports::

    repair round 1: 3 violations, routing _061360_ again

and an empty violation report. Its cells, area and timing are R23's, and its timing views differ from
R23's only in the arcs that the one net touches.

Sign-off
--------

SO17 ran sign-off with ``--record`` on R23 at ``-j 8`` and took 1 h 53 min. It ended::

    SIGNOFF FAIL frx-south (not signed off): 27 passed; failed: routing; open: goals

Every check but two passed, among them the patched bench with its 12 runs, coverage, mutants, gate-level
simulation, equivalence, the crossings, LVS, the kit's DRC, the grid and IR drop (1.47% on VDD and 1.40%
on VSS at 244.6 mW), every setup and hold check in both modes at SS and FF, and the clocks. The routing
check failed on the router's three end-of-line violations described above, which R24 removes. The goals
check is open on the two listed misses, and standard-cell power is 77.09 mW against 79.0 mW. SO16, an
earlier run on R19, was stopped after 16 checks to free the machine for SO17. Its rebuilt check had
failed because frx-south's views were not committed yet.

SO18 is the same sign-off on R24, the build of the committed flow, also with ``--record``. It took 1 h
45 min and ended ``SIGNOFF OPEN frx-south (not signed off): 28 passed; open: goals``. The routing check
passed on all 5 items, the drop was 1.47% on VDD and 1.40% on VSS, and every figure equals SO17's but
the standard-cell power, 77.0919 against 77.0917 mW. ``runs/signoff.csv`` holds SO18's figures.

The flow against sign-off
-------------------------

``scripts/flow_timing.tcl`` times a routed layout in each mode and corner as the flow does, with the
router's own extraction and the constraints as sign-off reads them. On R23 it gave these figures, and
SO17, sign-off with ``--record`` on the same layout, gave these (``timing/MODE/CORNER`` of its report):

==============  ===========  ===========  ===========  ===========  =========  =========
Mode, corner    Setup, flow  Setup, SO17  Hold, flow   Hold, SO17   Setup gap  Hold gap
==============  ===========  ===========  ===========  ===========  =========  =========
func, SS        +72.4 ps     +79.6 ps     +31.9 ps     +30.2 ps     -7.2 ps    +1.7 ps
func, FF        +273.2 ps    +293.0 ps    +10.4 ps     +11.0 ps     -19.8 ps   -0.6 ps
shift, SS       +799.4 ps    +804.3 ps    +31.8 ps     +31.2 ps     -4.9 ps    +0.6 ps
shift, FF       +897.9 ps    +900.0 ps    +15.0 ps     +12.3 ps     -2.1 ps    +2.7 ps
==============  ===========  ===========  ===========  ===========  =========  =========

The hold figures agree within 2.7 ps in every mode and corner. The worst hold is in func at FF, +11.0
ps by sign-off, and in shift at FF +12.3 ps, against ``frx``'s +4.7 ps. Sign-off's five worst hold
paths in shift at FF run from register to register, so no scan port is among them. Setup reads 2 to 20 ps worse in the flow. *Change CR1 in metal*, section The flow's setup against
sign-off's, traced that gap on ``frx`` to the router's own extraction, which finds about 7% more
capacitance than sign-off's, and to its timing of two inputs of one gate on one net as switching
together. The largest gap, 19.8 ps in func at FF, is on the output path of ``nak_seq[3]`` in both, with
more than 270 ps to spare. Its data arrive 3.6 ps later in the flow (R24, the same path as R23), and its
output budget counts from a reference clock 16.2 ps earlier: the flow takes
``u_hold_buffer.g_stream[1].data[410]``, 192.2 ps of early clock with 18.4 ps of reconvergence credit,
and sign-off takes ``u_hold_buffer.row_reserved[1]`` at 226.8 ps with none. Why the two time the
reference's clock apart by that much was not traced.

On R38, the layout inside release 1.1's goals, the same script and SO26 (sign-off with ``--record``)
gave:

==============  ===========  ===========  ===========  ===========  =========  =========
Mode, corner    Setup, flow  Setup, SO26  Hold, flow   Hold, SO26   Setup gap  Hold gap
==============  ===========  ===========  ===========  ===========  =========  =========
func, SS        +69.3 ps     +79.1 ps     +30.2 ps     +31.6 ps     -9.8 ps    -1.4 ps
func, FF        +265.8 ps    +282.4 ps    +7.6 ps      +8.6 ps      -16.6 ps   -1.0 ps
shift, SS       +737.2 ps    +742.9 ps    +38.0 ps     +37.4 ps     -5.7 ps    +0.6 ps
shift, FF       +873.7 ps    +876.0 ps    +15.0 ps     +9.8 ps      -2.3 ps    +5.2 ps
==============  ===========  ===========  ===========  ===========  =========  =========

The gap of 5.2 ps on hold in shift at FF is new. Sign-off's worst path there runs from
``g_lane[5].u_lane_write.error_toggle`` to the first stage of its synchronizer,
``u_deskew_read.u_error_toggle_sync.stage[0][5]``, a crossing in func that shares ``scan_clk`` in shift.
The flow's figure is the shift ECO's aim of 15 ps; which path the flow times there and why it reads
that path 5.2 ps better was not traced.

SO26 ran ``signoff run signoff/frx_south.toml -j 8 --record`` on R38 in 53 min and ended::

    SIGNOFF FAIL frx-south (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The goals check met all six goals, among them 104,941 placed cells against 105,000 and 15,763.9 um2
against 15,830, and failed its two other items only because their rows in ``signoff/pending`` had
nothing left to excuse (``nothing fails under the pending row ...: remove the row``). Every other check
passed, with +79.1 ps of setup, +8.6 ps of hold in func and +9.8 ps in shift at FF, 243.88 mW with
76.26 mW of standard cells, and 1.47% drop on VDD and 1.40% on VSS. R38's placement then failed the
floorplan and scan check (section Cells and area), so no later record rests on SO26.

SO27 ran ``signoff run signoff/frx_south.toml -j 4 --only placement,power,bench,goals`` on R38 with the
rows removed, the checks that the goals read, and ended ``SIGNOFF PARTIAL frx-south (not signed off):
4 passed`` with ``goals 6 of 6 items passed``.

SO28, ``signoff run signoff/frx_south.toml -j 8 --record`` on R42 with the cell goal's row back in
``signoff/pending``, took 61 min beside the build of R42's own checks and a CI run, and ended::

    SIGNOFF OPEN frx-south (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every check passed but goals, whose only miss is the pending one: 105,008 placed cells against 105,000.
The area is 15,708.9 um2, setup +60.7 ps in func at SS, hold +12.7 ps in func and +7.5 ps in shift at
FF, power 244.71 mW with 77.10 mW of standard cells, and the drop 1.47% on VDD and 1.40% on VSS.
``runs/signoff.csv`` held SO28's figures until SO29. The flow against sign-off on R42:

==============  ===========  ===========  ===========  ===========  =========  =========
Mode, corner    Setup, flow  Setup, SO28  Hold, flow   Hold, SO28   Setup gap  Hold gap
==============  ===========  ===========  ===========  ===========  =========  =========
func, SS        +44.2 ps     +60.7 ps     +30.9 ps     +31.3 ps     -16.5 ps   -0.4 ps
func, FF        +263.2 ps    +286.9 ps    +13.7 ps     +12.7 ps     -23.7 ps   +1.0 ps
shift, SS       +748.4 ps    +754.5 ps    +23.9 ps     +29.6 ps     -6.1 ps    -5.7 ps
shift, FF       +876.3 ps    +878.8 ps    +14.9 ps     +7.5 ps      -2.5 ps    +7.4 ps
==============  ===========  ===========  ===========  ===========  =========  =========

Hold in shift at FF reads 7.4 ps better in the flow than in sign-off, whose worst path there runs from
``g_lane[15].u_lane_write.skp_index[2]`` to ``u_deskew_read.record[15][2]``, a qualified crossing in
func that shares ``scan_clk`` in shift. As on R38, the flow's figure is the shift ECO's aim, and the
path it times there was not traced.

SO29, ``signoff run signoff/frx_south.toml -j 4 --record`` on R48 with ``signoff/pending`` empty, took
1 h 11 min beside the release run's sign-offs of ``frx`` and ``frx-cr1`` (*Release 1.2.2*), with the
machine's memory in use at most 42.9 GB of 47 (``free`` every 20 s), and ended::

    SIGNOFF PASS frx-south: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its goals check met all six goals: 104,454 placed cells against 105,000, 15,714.5 um2 against 15,830,
76.86 mW of standard cells and 244.47 mW in all. Setup reads +76.5 ps in func at SS, hold +13.2 ps in
func and +10.0 ps in shift at FF, and the drop 1.47% on VDD and 1.40% on VSS. ``runs/signoff.csv``
holds SO29's figures. The flow against sign-off on R48, each figure the worst of its mode and corner:

==============  ===========  ===========  ===========  ===========  =========  =========
Mode, corner    Setup, flow  Setup, SO29  Hold, flow   Hold, SO29   Setup gap  Hold gap
==============  ===========  ===========  ===========  ===========  =========  =========
func, SS        +64.6 ps     +76.5 ps     +30.3 ps     +32.4 ps     -11.9 ps   -2.1 ps
func, FF        +269.4 ps    +292.8 ps    +15.0 ps     +13.2 ps     -23.4 ps   +1.8 ps
shift, SS       +742.0 ps    +746.5 ps    +20.4 ps     +29.2 ps     -4.5 ps    -8.8 ps
shift, FF       +872.8 ps    +874.5 ps    +15.0 ps     +10.0 ps     -1.7 ps    +5.0 ps
==============  ===========  ===========  ===========  ===========  =========  =========

The gap on hold in shift at FF is 5.0 ps, on the same kind of path as on R42: sign-off's worst runs from
``g_lane[13].u_lane_write.skp_index[2]`` to ``u_deskew_read.record[13][2]``, and the flow's figure is
again the shift ECO's aim. The flow's timing of that path (``report_checks -path_delay min -scene ff``
in a session of mode shift on R48's database, as ``scripts/flow_timing.tcl`` loads it) reads +15.3 ps
against sign-off's +10.0 ps. The launch clock arrives alike (186.9 against 186.7 ps), the data 1.7 ps
later in the flow (256.3 against 254.6 ps), and the capture clock 3.6 ps earlier (230.5 against
234.1 ps). Most of the capture side's gap lies on one branch of ``core_clk``'s tree,
``clkbuf_2_0__f__021649_``, which the flow times at 38.3 ps and sign-off at 42.8 ps on its 26.4 fF
load, and each of the four buffers below it reads 0.4 to 0.8 ps slower in sign-off. So sign-off's
extraction finds more delay on that clock branch than the router's does, and the shift ECO, which aims
at 15 ps in the flow's timing, leaves 10.0 ps in sign-off's.

SO33, ``signoff run signoff/frx_south.toml -j 4 --release`` on R48 with SO29's record committed (commit
1856d5b), took 58 min, the first half beside R49's sign-off of ``frx-south``, and ended::

    SIGNOFF PASS frx-south: 30 passed; not applicable: frozen, antenna, levels, faults

with all six goals met and the record check passing 17 of 17 items. Its figures equal SO29's.
