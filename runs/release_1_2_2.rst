Release 1.2.2
=============

Release 1.2.2 mends the order of the NAK port and lays out ``frx`` and ``frx-cr1`` afresh with the
mend. ``frx-south`` carries it too. The same pass also mends the placed timing step, which let one
unconstrained endpoint through.

NAK order after a go-back NAK
-----------------------------

The NAK port registers its next selective choice a cycle ahead. It loaded the first pending row from D
on with the current choice left out, as if that choice were sent in every cycle. In a cycle where a due
go-back NAK took the port, the current choice was not sent, yet the next choice skipped it, so it left a
cycle late. In a burst of selective NAKs with a go-back NAK inside, the port sent S73 before S72. No
flit was lost, since the hold buffer puts the replays back in order, but the port broke the order that
*Kenmare-FRX receive path* states (section Sequence numbers and NAKs). The locked bench had no case of
it and passed the old RTL.

The next choice now leaves out only the row that the port sends in that cycle. ``sent_row`` carries a
pending test that the mask does not need, since a choice that is not pending masks nothing, so the mask
is ``goback_due ? '0 : nak_choice`` and keeps the test off the window search. The assertion
``next_choice_in_step`` holds the mask equal to ``nak_pending & ~sent_row`` in every cycle.

The bench is locked, so its change is the patch ``eco/nak_order.patch``, which make applies to the
copies of the sources for both levels, ahead of ``eco/cr1.patch`` for ``frx-cr1`` and ``frx-south``. The
``replay`` run gains ten bursts of 66 lost flits, each reserving all 64 rows at once, with replay delays
of 12 to 31 ns. The run checks that the go-back NAK for X comes within 8 cycles of row X mod 64 freeing,
that the selective NAKs are S(D) to S(D+63) in order with none skipped or repeated, and that at least
five bursts carry the go-back NAK between two selective NAKs.

======  ==========================================  ========================================================
Run     Sources                                     Result of sign-off's bench check
======  ==========================================  ========================================================
TB4     fixed RTL, bench change alone               12 of 12 runs passed; all ten bursts carried the
                                                    go-back NAK (``S217 to S280 in order, G281 after S263``)
TB5     fixed RTL, bench change and CR1             12 of 12 runs passed, the same lines in ``replay``
TB6     old RTL (commit 1b6cd2d), bench change      ``replay`` failed in all ten bursts, ``NAK port sent S262
        alone                                       S263 G281 S265, expected S262 S263 G281 S264``
TB7     old RTL, bench change and CR1               ``replay`` failed in the same way
======  ==========================================  ========================================================

Sign-off's gate-level check ran the patched ``replay`` run on each level's synthesized and final
netlists from four starts: in SO19 (``frx``), SO24 (``frx-cr1``) and SO21 (``frx-south``) all 24 of those
runs passed and printed ``replay: 10 of 10 NAK bursts carried the go-back NAK``, with every burst in
order.

The replay run simulates 32.8 us against 26.3 us before, and the whole bench check took 36 s against
34 s. The check that at least five bursts carry the go-back NAK was seen to fail once, with every replay
delay raised by 40 ns (``only 0 of 10 NAK bursts carried the go-back NAK``).

The bench's latency puts the go-back NAK late in each burst, after the 47th to 62nd selective NAK, so no
burst has it near the start. The expected order is the previous selective NAK plus one, because no other
row becomes pending during the bursts; it is not a general model of the lowest distance.

The selective NAK's delay, which *Kenmare-FRX interface* now gives (section NAK port), was read on the
``kills`` run of the locked bench with a monitor of the two ports bound into the block (M1): the kill of
flit 108 left at cycle 4657 and its NAK at 4660, and every kill with no other NAK waiting showed the
same three cycles.

One unconstrained endpoint
--------------------------

The placed timing step read the count of ``check_setup -verbose`` in the plural alone. The timer words
a count of one as ``There is 1 unconstrained endpoint.``, so the count stayed 0 and the step passed. The
expression now takes both forms. ``make placed-fault`` runs the step on frx's constraints with the
output delays of ``nak_valid`` taken off (``tests/cases/placed_one_unconstrained.sdc``), and CI runs it
after placement. On R27's placed database:

======  ============================  ===========================================================
Run     Step                          Result
======  ============================  ===========================================================
G1      the step as it was            passed; its own report held ``There is 1 unconstrained
                                      endpoint.`` and ``nak_valid``
G2      the mended step               stopped with ``0 constraint queries match nothing, 1
                                      unconstrained endpoints``
======  ============================  ===========================================================

Layouts
-------

The RTL change moves every mask of ``frx``, so release 1.2's final DEF no longer rebuilds and the metal
ECO of change CR1, which starts from it, has no start. ``frx-cr1`` is therefore laid out like
``frx-south``: the sources patched by both changes are synthesized afresh and laid out with ``frx``'s
settings (``make cr1-route``). The ECO's make rules run at release 1.2.1's commit 5256271, and their
scripts stay in the tree.

R27 (``frx``), R28 (``frx-south``) and R29 (``frx-cr1``) were the first builds of the three levels with
the fix, each of the whole flow at four threads. R30, a clean clone of commit d315834 under ``make
signoff`` with ``--record``, rebuilt all three final DEFs exactly (SHA-256 ``6c53580e…`` for ``frx``,
``c9f48950…`` for ``frx-cr1`` and ``2a7273fc…`` for ``frx-south``) and every committed view, and the
project's own checks of each level passed: clock targets, offset records with no number moved,
spare groups, hold-cell and SLVT shares, path classes, the routed scan shift test and flow timing.

That run stopped after ``frx``'s sign-off, because the sign-offs of ``frx-cr1`` and ``frx-south`` found
no design description: ``frx-cr1``'s layout had made its patched copy for synthesis, and nothing asked
for the description. The copy and its description are now made in one recipe, and ``make signoff``
makes both copies first. The two sign-offs were then run by hand on R30.

frx
~~~

SO19, ``signoff run signoff/frx.toml -j 8 --record`` on R30, ended::

    SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================  ==============  ==============  ==================
Figure                            Release 1.2     SO19            Goal
================================  ==============  ==============  ==================
synthesized cells                 86,888          87,183          150,000 or fewer
placed standard cells             104,240         104,469         105,000 or fewer
standard-cell area                15,687 um2      15,644.7 um2    15,830 um2 or less
standard-cell power               75.57 mW        74.89 mW        79.0 mW or less
total power, RAMs estimated       242.78 mW       242.11 mW       250.77 mW or less
setup at SS                       +74.9 ps        +85.9 ps        0 ps or more
hold in func at FF                +9.9 ps         +6.2 ps         0 ps or more
hold in shift at FF               +4.7 ps         +9.8 ps         0 ps or more
static IR drop, VDD and VSS       1.45%, 1.35%    1.45%, 1.35%    2% or less
================================  ==============  ==============  ==================

Synthesis gives 295 cells more than release 1.2's netlist. The project's clock script read insertion
delays of 320.7 ps (``core_clk``), 292.5 ps (``rx_pclk``), 283.5 ps (``apb_clk``) and 324.5 ps
(``scan_clk`` in shift) at SS, and skews of 24.7 ps and 47.8 ps. Hold cells take 1.63% of the
standard-cell area and SLVT cells 0.81% of the cells.

frx-cr1
~~~~~~~

At ``frx``'s density of 0.55, ``frx-cr1`` placed 105,036 cells on 15,725.4 um2, 36 cells over the goal.
Against ``frx`` the layout added 876 more hold cells, mostly in the hold repair on the global routes
(841 against 287, after 707 endpoints missed hold there against 228) and in the shift ECO (995 against
715), and 482 more slew and fanout buffers, while setup repair added 1,296 fewer. SO20, the sign-off of
that layout, was stopped after nine checks once the count was known. A denser placement shortens the
nets that the slew repair buffers, as it did on ``frx-south`` (R25), so two densities were tried:

========  =======  ===============  =============  ====================  ============
Run       Density  Placed cells     Area           Setup after routing   Hold cells
========  =======  ===============  =============  ====================  ============
R29       0.55     105,036          15,725.4 um2   +75.3 ps              4,235
R32       0.59     102,927          15,640.5 um2   +72.9 ps              2,825
R31       0.62     102,554          15,520.2 um2   +65.3 ps              2,587
========  =======  ===============  =============  ====================  ============

``frx-cr1`` takes 0.62 (``flow/cr1.mk``), which leaves the widest margin on both goals. R33, the build
of commit 66bc2a8, rebuilt R31's final DEF.

CI places ``frx`` and ``frx-south`` but not ``frx-cr1``, so its placement had met the floorplan and scan
check nowhere. Run on R33 by hand, the check failed one item::

    FAIL scan_chains: 16 chains of 141 to 1209 flops, 17357 of 17357 flops, 48 spare flops apart, scan_en tree of 1025 nets, widest 64
        chain 4's last flop stands 147.7 um from the south edge, 120.2 um behind its flop nearest the edge

R29, at 0.55, failed it by 104.8 um. The stitch cuts each clock domain into strips across the scan edge
and runs each chain away from the edge along one half of its strip and back along the other. On
``frx-cr1`` the back half of chain 4's strip is a column of lane 0 and lane 1 write-address registers at
x = 58 um that placement keeps north of y = 150 um, so the chain ends there, far from ``scan_out[4]``.
With ``SCAN_END_NEAR_EDGE``, which ``frx-cr1`` alone sets, the stitch moves the strip's flop nearest the
edge after the chain's first one, and no crossing receiver, to the end of the chain. R34 then passed the
check on every item, and ``make signoff`` now runs it on ``frx-cr1``. R35, ``frx`` rebuilt from the new
scripts, gave R30's final DEF again.

==========  ===============  ==============  ====================  ==========================
Run         Placed cells     Area            Setup after routing   Chain 4's end behind
==========  ===============  ==============  ====================  ==========================
R33         102,554          15,520.2 um2    +65.3 ps              120.2 um, over 54.8 um
R34         103,558          15,652.1 um2    +51.4 ps              within 54.8 um
==========  ===============  ==============  ====================  ==========================

R34's clock script read insertion delays of 322.3 ps (``core_clk``), 286.5 ps (``rx_pclk``), 279.4 ps
(``apb_clk``) and 325.8 ps (``scan_clk`` in shift) at SS, with skews of 29.7 ps and 52.9 ps. Hold cells
take 1.64% of the standard-cell area and SLVT cells 0.77% of the cells.

SO23, the sign-off of R33 with ``--record``, ran beside R34's build and ended ``SIGNOFF PASS
frx-cr1: 29 passed`` with +73.4 ps of setup and +11.8 ps of hold, but R33 fails the project's scan
check, so R34 is the layout that the release takes.

SO24, ``signoff run signoff/frx_cr1.toml -j 8 --record`` on R34, ended::

    SIGNOFF PASS frx-cr1: 29 passed; not applicable: frozen, antenna, levels, faults, record

================================  ==================  ==============  ==================
Figure                            Release 1.2.1       SO24            Goal
================================  ==================  ==============  ==================
synthesized cells                 86,894 (patched)    87,145          150,000 or fewer
placed standard cells             104,240, frozen     103,558         105,000 or fewer
standard-cell area                15,687 um2          15,652.1 um2    15,830 um2 or less
standard-cell power               75.57 mW            74.40 mW        79.0 mW or less
total power, RAMs estimated       242.78 mW           241.78 mW       250.77 mW or less
setup at SS                       +54.4 ps            +64.2 ps        0 ps or more
hold in func at FF                +9.9 ps             +9.8 ps         0 ps or more
hold in shift at FF               +4.7 ps             +12.2 ps        0 ps or more
static IR drop, VDD and VSS       passed              1.45%, 1.36%    2% or less
================================  ==================  ==============  ==================

Release runs
------------

``scripts/compare_pins.py`` found all 2,213 pins and their 2,252 shapes of both new abstracts unchanged
against release 1.2's abstract (``views/frx/frx.lef`` of commit f39a552), so an integrator of release
1.2 or 1.2.1 keeps the block's pins.

SO22 and SO25 are the release runs, ``--release`` on the builds of SO19 and SO24 with the record that
those runs wrote. SO22 ended ``SIGNOFF PASS frx: 30 passed``. SO25 ended ``SIGNOFF PASS frx-cr1: 30
passed``. In both, the record check compared 17 figures with ``runs/signoff.csv``, and every goal was
met. The runs took 50 min (SO22) and 55 min (SO25) at ``-j 8``, each beside other work.

CI21 of commit d315834 and CI22 of commit 6c43bb5 passed 14 steps each, with the placed timing step's
planted fault among them, in 10 min 19 s and 14 min 50 s. CI24 of commit 8e90bb5 failed one of 14
steps, ``south-check-floorplan``, on R38's settings (chain 6's end, *frx-south*), in 9 min 57 s; CI25
of commit 133fd03, with the chain ends mended, passed all 14 in 15 min 43 s, CI26 of commit 5cc457d,
with SO28's record, passed all 14 in 9 min 54 s, CI27 of commit 3451abc in 8 min 5 s, and CI28 of
commit 4ffeb4d, the setup repair without buffering on ``frx-south``'s global routes, in 11 min 48 s.
CI29 of commit 1856d5b, with SO29's record, passed all 14 in 16 min 30 s, and CI30 of commit f89706b,
with SO33's, in 12 min 28 s.

A first ``make signoff`` with the release bars from a clean checkout, of commit af7127d, was stopped
after 16 minutes in ``frx-cr1``'s layout, because CI24 had found that commit's ``frx-south`` placement
failing the floorplan and scan check (*frx-south*, R38). R49 is the same run on commit b3ac308, in a
clean clone with the shared documents beside it::

    /usr/bin/time -v make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8 --release'

It rebuilt every level from the RTL: the final DEFs of ``frx``, ``frx-cr1`` and ``frx-south`` have the
SHA-256 digests of R30, R34 and R42 (``6c53580e…``, ``a680e98c…``, ``9c4cfee4…``). The project's own
checks of every level passed, with their planted faults failing as they must. SO30 and SO31, its
release runs of ``frx`` and ``frx-cr1``, ended::

    SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS frx-cr1: 30 passed; not applicable: frozen, antenna, levels, faults

each with all six goals met and the record check passing 17 of 17 items. SO32, its release run of
``frx-south`` on R42, ended::

    SIGNOFF FAIL frx-south (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

on the cell goal alone (105,008 placed cells), which stood in ``signoff/pending`` at that commit and
which the release bars do not excuse; ``make signoff`` therefore exited with status 2. Release 1.2.2,
``frx`` and ``frx-cr1``, is commit b3ac308. The run took 3 h 22 min 11 s, and its largest process
held 18.6 GB. The trials R43 to R48, SO29, SO33 and two CI runs went beside it, and the machine's memory in use, read by ``free``
every 20 s, peaked at 42.9 GB of 47 while SO29 and SO31 ran together, so the peak of the release run
alone was not taken.

frx-south
~~~~~~~~~

SO21, ``signoff run signoff/frx_south.toml -j 8 --record`` on R30, ended::

    SIGNOFF OPEN frx-south (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Its setup reads +70.7 ps and its hold +8.1 ps in func and +11.8 ps in shift at FF. The two goals on
``signoff/pending`` stay open with new figures, 106,260 placed cells and 15,863.0 um2, against SO18's
106,788 and 15,846.2 um2. The IR drop is 1.63% on VDD and 1.40% on VSS at 245.0 mW.

R36 to R42 then tried the cell goal again on this netlist (*frx-south*, section Cells and area). R38,
placed at a density of 0.62 with the last gasp of the setup repair on the global routes left out, came
inside both goals (104,941 cells), but its placement fails the floorplan and scan check on chain 6's
end. R42, at the same density with each chain ended near the scan edge and the last gasp kept, ended
with 105,008 placed cells and 15,708.9 um2: the area goal was met and the cell goal missed by 8 cells
(SO28).

R43 to R48 then took the setup repair's pricing and its passes on the global routes (*frx-south*,
section Setup repair on the global routes without buffering). With the buffering pass of that repair
left out for ``frx-south`` alone, R48 ended with 104,454 placed cells and 15,714.5 um2, and SO29,
``signoff run signoff/frx_south.toml -j 4 --record`` on R48, ended::

    SIGNOFF PASS frx-south: 29 passed; not applicable: frozen, antenna, levels, faults, record

with setup +76.5 ps, hold +13.2 ps in func and +10.0 ps in shift at FF, 244.47 mW with 76.86 mW of
standard cells, and 1.47% drop on VDD and 1.40% on VSS. ``signoff/pending`` is empty, and the NAK order
fix reaches ``frx-south`` as a signed-off layout. SO33, the release run on R48 with SO29's record, ended
``SIGNOFF PASS frx-south: 30 passed``.
