Release 1.0
===========

Release 1.0 is commit b1a1594ad9f6fad1c453dbfb334b7a337a3be8e0. Its flow equals that of commit 70dd00e,
which made R5, and only records and documents changed between the two.

The release build
-----------------

R6 is the build of the release commit in a fresh clone, with an empty ``HOME`` and the environment
cleared to the tool paths, at four threads. The sign-off command ran with eight jobs, given on the
command line::

    make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8'

The command built synthesis, the layout through fill and the final views, then ran the whole sign-off
run (SO4), the project's own measurement scripts and the hand-off views. It exited 0 after 85 min 34 s,
of which 70 min 22 s were SO4. SO4 ended::

    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  slack        42 of 42 items passed, 1579 s
    PASS  ir           2 of 2 items passed, 3572 s
    PASS  routing      5 of 5 items passed, 4222 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=250.77 period_ns=1 setup_slack_ns=0.057256 hold_slack_ns=0.005428 ...
    SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of SO4 equals the one of SO3 on R5, so ``runs/signoff.csv`` stands as recorded. The own
scripts on R6 printed the same figures as on R5:

===========================================  ==========================================
Measurement                                  R6
===========================================  ==========================================
insertion delay at SS, func                  329.1 ps core_clk, 305.1 rx_pclk, 284.3 apb_clk
insertion delay at SS, scan_clk in shift     332.9 ps
skew without offsets                         36.9 ps core_clk, 51.6 ps scan_clk (shift)
hold cells                                   3.92% of standard-cell area (8,034 cells)
SLVT cells                                   0.74% of cells
standard cells                               114,067
scan shift test, routed netlist              16 chains passed
reset X-propagation test                     28 passed
===========================================  ==========================================

The planted late register failed the clock check as it must (core_clk insertion 455.6 ps). The offset
record that the script wrote into the clone's ``doc/clock_offsets.rst`` is byte for byte the committed
one, so it reproduces from a clean checkout with every figure unchanged. The hand-off views built and
read back with the same figures as on R5, and both planted views failed.

The release run
---------------

SO5 is ``signoff run signoff/frx.toml --release -j 8`` on R6b, a second fresh clone of the release
commit, built by ``make build/flow/6_final.odb build/scan/frx_routed.v THREADS=4`` in the same cleared
environment. Its final DEF and its synthesized netlist have the same MD5 digests as R6's
(``3ebabfa8adc3514eea03d875ec11e2c4`` and ``249fdae96c40bab63a6ed709c1a4e30c``). The second clone let the
build run beside R6's, and the release run start as soon as SO4 had ended, because one whole sign-off
run takes most of the machine's memory.

SO5 took 67 min 7 s and ended::

    PASS  gatesim      24 of 24 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 1176 s
    PASS  slack        42 of 42 items passed, 1697 s
    PASS  routing      5 of 5 items passed, 4008 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=250.77 period_ns=1 setup_slack_ns=0.057256 hold_slack_ns=0.005428 ...
    SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts for coverage, mutants and gate-level simulation, and
the three reset sweeps, which are extra bench runs, are left out. Its report marks the run as a release
with nothing left unrun. The not-applicable checks are those with nothing to judge: no frozen layout,
no antenna rules in the kit, no committed view to rebuild, no hardened block below the level and no
project fault listed. ``signoff/pending`` was empty for both runs.

After the release
-----------------

The commits after release 1.0 change neither the RTL, the constraints nor the flow up to the final
database, so R6 stands for them. They change the hand-off views (*Hand-off views*, section Views after
release 1.0) and the bench.

The bench's replay run now checks that the go-back NAK for a dropped flit X leaves as row X mod 64 frees,
between one cycle before and eight cycles after the odd half of X - 64 completes (*Kenmare-FRX receive
path*, section Sequence numbers and NAKs). This catches the control mutant that starts the drop offset at
96 in place of 64. MU1, ``signoff run --only mutants -j 4`` on that bench, ended::

    PASS  mutants      2 of 2 items passed, 346 s
    all: 29 of 30 caught; control: 17 of 20 caught (2 others proved equivalent)

Before it, SO4 and SO5 read 16 of 20 in the control draw. The three control survivors and the
equivalent deskew mutant stay, as the README explains. The bench's twelve runs take about 4 s together,
and the workload run prints the same throughput as before.

The offset record's generator now compares every number of the new record with the file as it stood
before rewriting it, and says so in the record. Run on a copy of R6b, it printed ``115 numbers, 0 moved
by more than 0.1`` against the regenerated file, and ``1 moved`` against a copy with one FF early value
raised by 1 ps. The record's only change is that sentence.

R7 is ``make signoff`` from a clean checkout of commit c45ffc8, the last of these commits, in the same
cleared environment and with the same command line as R6. Its final DEF and synthesized netlist have
R6's digests. It exited 0 after 88 min 7 s, and its sign-off run SO6 ended::

    PASS  mutants      2 of 2 items passed, 1347 s
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  routing      5 of 5 items passed, 3950 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal SO4's. The offset record printed ``115 numbers, 0 moved by more than 0.1`` against the
committed file. The views built and read back, the abstract routing trial passed, and all four planted
view faults failed as they must. No release run was made on c45ffc8.
