Release 1.1
===========

Release 1.1 recovers standard-cell area, cells and standard-cell power on release 1.0's outline, pins
and clocks (*Area, cell and power recovery*). Its flow is that of commit 86f5e7a.

The first attempt
-----------------

R8 was ``make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8 --record'`` in a fresh clone
of commit 122044c, with an empty ``HOME`` and the environment cleared to the tool paths. Its final DEF
equalled C12's. Its sign-off run SO7 passed lock, size, structure, design, equiv, bench, coverage, rtl,
lvs, crossings, placement, gatesim, grid, mutants, parasitics, corners, slack, drc, power and macros.
Then the machine's disk filled with the trial builds, the ir and routing checks stopped with
``OSError: [Errno 28] No space left on device``, and the run never ended. Nothing of SO7 was recorded.
Meanwhile CI on commit 122044c failed the floorplan check on the placed scan_en tree (seven nets of 65
pins against 64), which commit 86f5e7a mended in placement repair.

The record run
--------------

R9 is a fresh clone of commit 86f5e7a in the same cleared environment, built at four threads by
``make build/flow/6_final.odb build/scan/frx_routed.v``. Its final DEF and synthesized netlist have
C13's MD5 digests (``6fed9109ff9d61cdfa65315407debd6f`` and ``5d9761be0588197cb08b3f0547150e45``). SO8 is
``signoff run signoff/frx.toml -j 8 --record`` on R9, which wrote ``runs/signoff.csv``.
It took 61 min 50 s and ended::

    PASS  ir           2 of 2 items passed, 3070 s
    PASS  routing      5 of 5 items passed, 3708 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=15696 power_mw=242.6 period_ns=1 setup_slack_ns=0.078021 hold_slack_ns=0.006566 ... std_cell_power_mw=75.413
    SIGNOFF PASS frx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its goals read 104,196 placed cells (at most 105,000), 15,696 um2 of cells (at most 15,830), 75.413 mW
of standard-cell power (at most 79), 242.6 mW in all (at most 250.77), 128 GB/s and a die of 64,645
um2. Hold by mode and corner was +6.6 ps (func, FF), +26.3 ps (func, SS), +12.5 ps (shift, FF) and
+26.3 ps (shift, SS), and the static drop 1.447% on VDD and 1.352% on VSS. Commit 78b2377 holds the
new ``runs/signoff.csv`` and is the release commit; it differs from 86f5e7a in records and documents
only.

The release build
-----------------

R10 is the build of the release commit in a fresh clone, in the same cleared environment::

    make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8'

It built synthesis and the layout, ran the whole sign-off run SO9, the project's own scripts and the
hand-off views, and exited 0 after 79 min 4 s. Its final DEF and netlist have R9's digests. SO9 ended::

    PASS  routing      5 of 5 items passed, 3634 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=15696 power_mw=242.6 period_ns=1 setup_slack_ns=0.078021 hold_slack_ns=0.006566 ...
    SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts printed:

===========================================  ==========================================
Measurement                                  R10
===========================================  ==========================================
insertion delay at SS, func                  335.9 ps core_clk, 293.6 rx_pclk, 278.7 apb_clk
insertion delay at SS, scan_clk in shift     339.2 ps
skew without offsets                         41.7 ps core_clk, 62.0 ps scan_clk (shift)
hold cells                                   2.01% of standard-cell area (4,060 cells)
SLVT cells                                   0.81% of cells
standard cells                               104,196
scan shift test, routed netlist              16 chains passed
reset X-propagation test                     28 passed
===========================================  ==========================================

The planted late register failed the clock check as it must. The offset record that the script wrote
into the clone differed from the one committed then, which came from C12; the committed record, the
path classes and the pictures are now those of R10. The views built and read back: the functional
constraints time 1,193 input endpoints and all 1,099 outputs, the shift constraints 1,201 input
endpoints and 67 outputs, and the routing trial of the abstract wired 64 of 64 nets with 0
violations. The planted views failed as they must (18 violations under the covered pins).

The release run
---------------

SO10 is ``signoff run signoff/frx.toml --release -j 8`` on R9 once its clone was moved on to the
release commit, which changes no input of the build. It ran beside R10, took 60 min 32 s and ended::

    PASS  gatesim      24 of 24 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  slack        42 of 42 items passed, 1462 s
    PASS  routing      5 of 5 items passed, 3612 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty for every run. CI (``make ci``) passed in a clean clone of 86f5e7a with 8
of 8 steps; with the flow of 122044c it had failed only the floorplan check.
