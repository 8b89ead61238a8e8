Change CR1 in metal
===================

Release 1.2.1 makes change CR1 (*Kenmare-FRX interface*, section APB port) on release 1.2's routed
database with metal and vias alone. Its cells, places, pins, outline and clock tree are release 1.2's.
E1 is the ECO stage (``make eco``) on R14, the rebuild of release 1.2 in the working tree, whose final
DEF has release 1.2's digest ``fae54565...``. Its own final DEF has the digest
``42e79d7dba53d9b636e5b93ed09978514212dd7bb301336ea9c2095161403c25``.

The changed cone
----------------

CR1 changes two lines of the RTL. The APB side no longer stores 1 for a write of 0 to NAK_TIMEOUT,
and the verdict unit's timer may expire only while its own ``core_clk`` copy of NAK_TIMEOUT is not 0.
The synthesis of the patched copy (``make cr1-synth``) served to find the cone in release 1.2's
netlist. It is used for nothing else, because it rebuilds the flat FEC trees in another form: a trial
sign-off ``equiv`` with it as the synthesized netlist (trial X4) left seven FEC syndrome registers
undecided. ``scripts/cr1_netlist.py`` makes the same edit in release 1.2's synthesized netlist, which
frx-cr1 names as its netlist, and the project's equivalence check proves it equal to the patched RTL
(``make eq-cr1``: EQUIVALENT, mode replace, registers free). With the zero-test input tied high
instead (``make eq-cr1-fault``) the same check ends NOT-EQUIVALENT, as it must.

In the netlist the cone is:

* the zero test, a tree on the inverted outputs ``_015063_`` to ``_015078_`` of the 16 NAK_TIMEOUT
  ``core_clk`` registers ``u_apb.nak_timeout``: eight NAND2 (any of two bits set), four NOR2 (four bits clear), two NAND2
  (any of eight set) and one AO22 wired as an OR, whose output ``cr1_timer_on`` is 1 while NAK_TIMEOUT
  is not 0;
* two AO22 gates, each wired as an AND with ``cr1_timer_on``, ahead of both inputs of the NOR
  ``remap83453``. With both inputs 0 the NOR gives 1, so the OR4 of the terms that block an expiry
  blocks it while the timer is off;
* input B2 of ``_152186_``, the AO332 of the APB substitution, moved from the zero test
  ``_069115_`` to the tie net of spare group ``spare_apb_01``. The gate stays in the path to
  ``u_apb.nak_reg[0]``, which keeps its delay on a path with 0 ns of minimum input delay.

``eco/cr1_patch.tsv`` names each pin and its net. Three other places for the gating were tried and
left:

=====  ================================================  ================================================
Trial  Gating                                            Why it was left
=====  ================================================  ================================================
X1     on the decrement's own borrow chain               it arrives 940 ps after the clock at SS; the
                                                         touched path read -282 ps
X2     on the inputs of the OR4 of the blocking terms    their wires reach M7, which would be drawn again
X3     an inverter and a NOR ahead of the same NOR       the touched path read -18.65 ps at SS
=====  ================================================  ================================================

With the AO22 gates (E1) the worst touched path reads +38.88 ps at SS.

The spares used
---------------

Seventeen cells of seven groups, all in the APB and verdict regions, from the spare report on E1's DEF
(``scripts/spare_report.py --used eco/cr1_patch.tsv``). The farthest cell is the farthest one that the
spare's nets reach.

========================  ========  ========  =====  ===========  ===================================
Spare                     x (um)    y (um)    Nets   Farthest um  Farthest cell
========================  ========  ========  =====  ===========  ===================================
spare_apb_01_nand2_0      71.33     261.22    3      13.53        ``u_apb.lane_map[35]``
spare_apb_01_nand2_1      71.93     260.95    3      6.32         ``_138978_``
spare_apb_01_nor2_0       72.04     261.50    3      17.12        ``spare_apb_05_nand2_0``
spare_apb_04_ao22         81.68     254.48    4      13.23        ``spare_verdict_13_ao22``
spare_apb_05_nand2_0      76.73     273.91    3      17.71        ``spare_verdict_03_nor2_0``
spare_apb_05_nand2_1      77.06     274.19    3      14.36        ``spare_apb_07_nor2_0``
spare_apb_07_nand2_0      67.01     268.51    3      17.39        ``_122836_``
spare_apb_07_nand2_1      67.23     268.51    3      12.18        ``u_apb.reg_rdata[6]``
spare_apb_07_nor2_0       67.82     269.06    3      14.36        ``spare_apb_05_nand2_1``
spare_apb_08_ao22         79.14     265.00    3      26.30        ``spare_verdict_13_ao22``
spare_apb_08_nand2_0      77.49     264.74    3      6.97         ``_108878_``
spare_apb_08_nand2_1      77.71     264.74    3      6.51         ``u_apb.nak_timeout[1]``
spare_apb_08_nor2_0       77.92     264.74    3      10.31        ``spare_apb_05_nand2_1``
spare_verdict_03_nand2_0  81.49     262.03    3      10.29        ``u_verdict.timer_last[0]``
spare_verdict_03_nand2_1  81.97     261.76    3      11.64        ``_108334_``
spare_verdict_03_nor2_0   82.30     261.76    3      17.71        ``spare_apb_05_nand2_0``
spare_verdict_13_ao22     87.88     247.45    4      26.30        ``spare_apb_08_ao22``
========================  ========  ========  =====  ===========  ===================================

No spare flip-flop is used, so the clock tree is held whole. The report passes the tie and load checks
on the 511 unused spares, and 41 of the 48 groups are still full.

Routing
-------

The patch step reconnects 56 pins on 43 nets, 17 of them new, and destroys the wires of the nets that
lost a pin. Every other net becomes special wiring in a scratch DEF, the router routes the 43 nets on
M2 to M4 (378 um, 643 vias, 0 violations, 15 s), and their routes are spliced into the patched DEF.
The comparison of every wire with release 1.2's DEF finds only the 43 patch nets changed:

======  ==============  ============
Layer   Shapes removed  Shapes added
======  ==============  ============
V1      79              95
M2      121             150
V2      62              134
M3      50              178
V3      2               169
M4      3               91
V4      2               0
M5      1               0
======  ==============  ============

M1, V5, M6, V6 and M7 are unchanged, and frx-cr1's ``[frozen]`` table holds V5 to M7. The removed M5
and V4 shapes belonged to ``_015065_``, the inverted output of NAK_TIMEOUT bit 2, which gained a pin and
was routed again below M5, so the M5 and V4 masks change too.

Timing before and after
-----------------------

From ``make cr1-timing`` on R14 and E1, each mode and corner timed alone with the extracted wires.
Every sink's clock arrival was compared:

======  ======  ======  =======  =========  ==========================
Mode    Corner  Sinks   Changed  Largest    Sink
======  ======  ======  =======  =========  ==========================
func    SS      17,399  1,974    +0.221 ps  ``u_verdict.timer[15]``
func    FF      17,399  2,005    +0.128 ps  ``u_verdict.timer[15]``
shift   SS      17,399  2,003    +0.221 ps  ``u_verdict.timer[15]``
shift   FF      17,399  2,018    +0.126 ps  ``u_verdict.timer[15]``
======  ======  ======  =======  =========  ==========================

The changes come from the coupling of the new wires to the clock wires nearby. Hold to
``u_apb.nak_reg[0]/D``, the path of the APB substitution:

======  ======  ==========  ==========
Mode    Corner  Before      After
======  ======  ==========  ==========
func    FF      +20.05 ps   +24.64 ps
func    SS      +65.45 ps   +80.14 ps
shift   FF      +44.28 ps   +48.91 ps
shift   SS      +96.47 ps   +111.22 ps
======  ======  ==========  ==========

The worst slack through any touched net, in mode func (shift reads the same hold and more setup):

=========================  ===================  =================
Net                        Setup SS             Hold FF
=========================  ===================  =================
``_015063_`` to ``_078_``  +259.8 → +40.5 ps    +18.2 → +22.1 ps
``_068145_``               +106.5 → +38.9 ps    +175.9 → +200.0 ps
``net82186``               +346.2 → +271.0 ps   +178.2 → +204.7 ps
new nets                   +38.9 ps or more     +200.0 ps or more
=========================  ===================  =================

The NAK_TIMEOUT registers' outputs now also drive the zero test, so their setup slack falls, but the
timer compare stays the worst touched path at +38.88 ps.

Sign-off
--------

SO13 is ``signoff run signoff/frx_cr1.toml -j 8 --record`` on E1. Twice it was stopped by the
kernel's memory limit while other sign-off runs shared the machine, which is why ``make signoff`` now
signs the two levels off one after the other. Run alone, it took 2 h 8 min and ended::

    PASS  frozen       10 of 10 items passed, 1238 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=15687 ... power_mw=242.78 period_ns=1 setup_slack_ns=0.054434 hold_slack_ns=0.004697 ... std_cell_power_mw=75.573
    SIGNOFF PASS frx-cr1: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures against release 1.2's final DEF:

==================  =====
Figure              SO13
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       43
==================  =====

Its kept items (base layers, ports, pins, pin order, outline, clock tree) and the layers V5, M6, V6 and
M7 passed. Setup reads +54.4 ps against release 1.2's +74.9 ps. Sign-off's worst setup path (its setup report of
func at SS, read in SO13 and again in SO15) is a touched path: the timer compare from
``u_verdict.timer[1]`` through the spare ``spare_verdict_13_ao22``, the NOR ``remap83453`` and the OR4
``_157074_`` to ``u_verdict.nak_pending[13]``. The ECO stage's own timing put the worst touched path
at +38.9 ps, 15.5 ps below sign-off's figure. Hold stays +4.7 ps,
release 1.2's figure. Its equiv, rtl and gatesim checks passed, the rtl check with 166 points on random
cycles (209 in SO12), and the mutants of the patched RTL left the same four survivors as release 1.2,
none of them in the lines that CR1 changes.

R15, ``make signoff`` in a clean checkout of commit 770f1a9, rebuilt E1's final DEF exactly, with
every committed view of release 1.2.1, and the ECO's checks passed there: the equivalence of the
patched netlist, its planted fault, the arrival and touched-path comparison with its planted fault, the
start check and patch rule on planted faults, the spare report (17 spares used, 41 groups full), the
hold-cell share (1.66%) and the offset record, whose 120 numbers equal release 1.2's. Its two sign-off
commands stopped at once, since ``--release`` may not be given with ``--record``, so R15 holds no
sign-off.

The release runs
----------------

R17 is ``make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8 --release'`` in a fresh
clone of commit 5256271, which holds frx-cr1's record, with an empty ``HOME`` and the environment
cleared to the tool paths. It ran alone on the machine for 3 h 54 min, with at most 27,193 MiB in
use (sampled every 30 s).
Release 1.2's final DEF came out with digest ``fae54565...`` and the ECO's with ``42e79d7d...``, as in
E1 and R15, and every committed view of both levels was rebuilt. The project's checks of the ECO
gave E1's figures again: the equivalence of the patched netlist (EQUIVALENT, its planted fault
NOT-EQUIVALENT), the arrival and touched-path comparison (largest change +0.221 ps, nak_reg[0] hold
+24.64 ps func and +48.91 ps shift at FF), the start check, patch rule and wire comparison on their
planted faults, the spare report (17 used, 41 groups full), the hold-cell share (1.66%) and the offset
record (0 of 120 numbers moved). Make then ran the two sign-offs one after the other::

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 11 s
    PASS  frozen       10 of 10 items passed, 787 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frx-cr1: 31 passed; not applicable: antenna, levels, faults

SO14, the frx run, took 1 h 48 min and SO15, the frx-cr1 run, 1 h 33 min. Their figures equal SO12's
and SO13's: SO15's frozen figures are 0 cells added, removed, resized and moved with 43 nets
rerouted, setup +54.4 ps at SS and hold +4.7 ps (shift, FF) and +9.9 ps (func, FF). Release 1.2.1 is
commit 5256271.

The flow's setup against sign-off's
-----------------------------------

R17's ``make cr1-timing``, which gave E1's figures again, reads +38.88 ps on the timer compare from
``u_verdict.timer[1]`` through ``spare_verdict_13_ao22``, ``remap83453`` and ``_157074_`` to
``u_verdict.nak_pending[13]``. SO15 reads +54.4 ps on the same path (func, SS). Both read the same
constraints, so the uncertainty (30 ps), the derates (0.95 and 1.05 on cells and wires, clock and data
alike), the driving cell on ``core_clk`` and the propagated clocks are the same. The flow loads SS and
FF in one session and sign-off SS alone, both with the RVT, LVT and SLVT files in that order. Sign-off's
SEQ files are its own copies without the clock gates' conditions, and no clock gate is on this path. The
launch and capture paths share the tree down to ``clkbuf_2_0__f__048865_``. Every clock term that
differs lies above that point, so the reconvergence credit takes it back and the clock terms net to
under 0.1 ps. The 15.5 ps is in the data path, 874.7 ps in the flow against 859.1 ps in SO15, and it has
two causes.

The first is the wires. The flow times the router's own extraction, handed straight to the timer, while
sign-off extracts afresh with OpenRCX and reads its SPEF. Both use the platform's rules file and the
same via resistances, yet the router's extraction gives 6.7% more capacitance than SO15's SPEF over all
nets (11% on the median net) and 1.4% less resistance. On this path the output of ``u_verdict.timer[1]``
carries 2.44 fF against 2.27 fF and that of ``_157074_`` 16.5 fF against 15.9 fF. That costs 11.4 ps.

The second is how the two timers treat a gate whose inputs share a net. ``_108863_`` drives both A1 and
B1 of the OA331 ``_108865_``. The router times such inputs as switching together, while sign-off's timer
takes the arc of each input alone, as the Liberty tables were characterized. The flow reads that stage
at 38.90 ps and sign-off at 34.5 ps, which costs 4.1 ps. The clock mux ``_120201_`` has two inputs on
the clock net too and reads 3 ps later in the flow, but above the shared point of the tree.

======================================  =========  =========  =========  =========
Term (ps)                               T4a        T4b        T4c        SO15
======================================  =========  =========  =========  =========
Wires                                   router     router     SO15       SO15
Inputs on one net                       together   alone      alone      alone
Launch clock at ``timer[1]``            334.55     331.40     332.06     333.2
``_108865_`` stage                      38.90      34.92      34.56      34.5
Rest of the data path                   835.84     835.69     824.56     824.6
Capture clock at ``nak_pending[13]``    282.69     283.28     283.92     283.2
Uncertainty                             -30.00     -30.00     -30.00     -30.0
Reconvergence credit                    +26.29     +22.56     +22.55     +24.4
Library setup time                      -30.82     -30.82     -30.90     -30.9
Slack                                   +38.88     +43.01     +54.39     +54.4
======================================  =========  =========  =========  =========

The trials ran by hand on R17's ECO database and are not part of make. T4 is the session of
``scripts/eco_timing.tcl`` (SS and FF loaded, the router's extraction) with the path printed in full. It
read +38.88 ps as R17 did (T4a), +43.01 ps with the router told to time each input alone (T4b), +54.39
ps with SO15's SS SPEF read over the extraction (T4c) and +50.29 ps with that SPEF and inputs switching
together again. T5 is OpenROAD, sign-off's timer, in a session of its own with sign-off's SS libraries,
its layout database of the ECO and SO15's SPEF. It read +54.43 ps, every stage equal to SO15's report at
its resolution of 0.1 ps. T6 is the router with SS alone, in sign-off's order, and it read T4's +38.88
ps and +50.29 ps, so the FF corner in the flow's session changes nothing here. T7 wrote the router's
extraction out as SPEF for the comparison with SO15's, and extracted again with sign-off's via
resistances, which left T4b's +43.01 ps as it was.

The split into 11.4 ps of wires and 4.1 ps of gates is confirmed by T4 to T6 in either order, and the
0.05 ps left between T4c and T5 is spread thinly over the stages of the two timers. That the
constraints, derates and libraries agree rests on reading both sessions' scripts and reports, and T4c
agrees with it. Why the router's extraction finds more capacitance than OpenRCX with the same rules was
not traced. Both causes belong to the router's extraction and timer, which every routed timing of the
flow uses, so the flow's own setup figures for frx-south will read pessimistic against sign-off in the
same way, most on paths with long wires or a gate with two inputs on one net.

Resets at NAK_TIMEOUT 0
-----------------------

The patched bench's ``resets`` run ends with a reset of each domain alone while NAK_TIMEOUT is 0
(*Design review*, K4). After the core reset and after the rx reset, NAK_TIMEOUT still reads 0 and a
selective NAK left unanswered is not repeated in 8,192 cycles, four times the reset timeout. A write of
200 then repeats it at once, so the flit was still waiting. After the apb reset NAK_TIMEOUT reads 2048,
and the unanswered NAK must come again between 64 cycles before and 200 cycles after that timeout,
counted from its first NAK. The RTL behaves as the review row says, so the design is unchanged. The
patched bench run TB1 (``make cr1-bench``, 12 min 12 s) passed it, with these lines in its log::

    resets: unanswered selective NAK after the core reset alone: no NAK in 8192 cycles
    resets: unanswered selective NAK after the rx reset alone: no NAK in 8192 cycles
    resets: apb reset alone: flit 798 NAKed again 2076 cycles after its first NAK
    BENCH PASS

Two faults planted in a copy of the patched RTL were each run through ``resets`` with the simulator
(runs TB2 and TB3). With the core's copy of NAK_TIMEOUT left alone by the first handshake after a core
reset, the core case failed with one NAK in the 8,192 cycles. With the copy loaded only for values other
than 2048, the apb case failed with no repeat. The patched bench without these cases passed both faults.

Picture
-------

``runs/eco_cr1.png`` shows the patch region, the APB and verdict control in the north of the core, west of
the middle, with the patch nets' wires alone over the cells and the power straps (``make cr1-image``).

What was not checked
--------------------

The trials X1 to X4 ran on an earlier build of the same start and are not rebuilt by make. The trials
T4 to T7 compared setup on one path in mode func at SS, and hold and the shift mode were not compared
between the flow and sign-off. The equivalence checker's own comparison of the routed netlist with the
RTL is inconclusive, since the clock stage clones clock gates, so the layout's equivalence rests on
sign-off's equiv check (layout against the patched netlist), its rtl check and the project's check of
the patched netlist against the patched RTL.
