Release 1.2
===========

Release 1.2 puts 48 groups of spare cells into the base layers of release 1.1, over the control logic
(*Kenmare-FRX receive path*, section Spare cells). Its RTL and bench are those of release 1.1, and its
goals are release 1.1's goals.

Where the spares stand
----------------------

SP1 placed the groups right after the timing-driven global placement, ahead of port buffering and
repair. Repair then sized two cells fewer in its first pass (29,678 against 29,680) and took another
course: it removed 1,085 buffers and inserted 4,001, where release 1.1 had inserted none there. The
routed build had 103,003 cells but 15,823.1 um2, 127 um2 more than release 1.1 and 7 um2 under the
goal. The groups now come after repair, just ahead of legalization, which leaves repair the design
that it met before.

SP2 was that build in the working tree, but only from the placement stage on. Its clock stage read
the scan-chain table that SP1's clock stage had already reordered, since the stage read and wrote one
file, so SP2 was not what a clean build gives: R11, a clean clone of commit b0ef93c, had another final
DEF. The stitch now writes ``scan_chains_stitched.tsv``, which the clock stage reads, and a rebuild
from any stage gives R11's DEF again (SHA-256 ``fae54565751f6c61a04e059ebc104ace550d357e0bbcf65f7a216b23dc11ce9c``).

============================  ==============  ==============  ==============  ==================
Figure                        Release 1.1     SP1             R11             Goal
============================  ==============  ==============  ==============  ==================
standard cells                104,196         103,003         104,237         105,000 or fewer
standard-cell area            15,696.3 um2    15,823.1 um2    15,686.9 um2    15,830 um2 or less
hold cells (share of area)    4,060 (2.01%)   2,947 (1.38%)   3,565 (1.66%)   under 10%
flow's routed setup at SS     +69.6 ps        +38.7 ps        +73.2 ps
flow's hold after the ECOs    +6.5 / +15.1    +6.8 / +15.1    +6.1 / +15.0    func / shift, FF
============================  ==============  ==============  ==============  ==================

The record run
--------------

SO11 is ``signoff run signoff/frx.toml -j 8 --record`` on R11, built in a fresh clone with an empty
``HOME`` and the environment cleared to the tool paths (``make route THREADS=4``). It took 71 min with
the layout and ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=15687 ... power_mw=242.78 period_ns=1 setup_slack_ns=0.074938 hold_slack_ns=0.004697 ... std_cell_power_mw=75.573
    SIGNOFF PASS frx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its goals read 104,240 placed cells, 15,687 um2, 75.573 mW of standard-cell power and 242.78 mW in all.
The static drop was 1.447% on VDD and 1.353% on VSS. Commit 72c7751 holds the new ``runs/signoff.csv``.

The release run
---------------

SO12 is ``make signoff THREADS=4 SIGNOFF='signoff run signoff/frx.toml -j 8 --release'`` in a fresh
clone of commit 72c7751 (the flow of R11 and SO11's ``runs/signoff.csv``), with an empty ``HOME``.
Its build R13 gave R11's final DEF again, digest
``fae54565751f6c61a04e059ebc104ace550d357e0bbcf65f7a216b23dc11ce9c``, at ``THREADS=4``. The views were
rebuilt and read back, and the sign-off run, with the release bars, ended::

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frx: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal SO11's. The project's scripts in the same run passed: the clock targets in both
modes, the spare report (48 groups complete, tied and unloaded), the hold and SLVT shares (1.66% and
0.80%), the scan shift test (16 of 16 chains) and the reset X-propagation test. The run took 2 h 29
min, since it shared the machine with other runs. The offset record of commit 72c7751 was still release
1.1's: SO12 rewrote it from R13 (120 numbers against 115), and the new record was committed after the
release.

The layout's thread count
-------------------------

The layout runs at ``THREADS=4`` and the ECO of release 1.2.1 starts only from a DEF with the digest
above. R12, a clean clone built at ``THREADS=8``, gave the same final DEF, so the thread count does not
change this layout. R16, a clean clone built with one deskew spare group fewer, gave another DEF, and
the ECO stage stopped on it::

    build/flow/6_final.def has digest 615733f3ce9f878d9076f70adc0a2f9b8bef14594f7611fe01640401afcde63d, not release 1.2's fae54565751f6c61a04e059ebc104ace550d357e0bbcf65f7a216b23dc11ce9c

Hold
----

============  =========  =========
Mode, corner  1.1 (SO8)  1.2 (SO11)
============  =========  =========
func, FF      +6.6 ps    +9.9 ps
func, SS      +26.3 ps   +29.0 ps
shift, FF     +12.5 ps   +4.7 ps
shift, SS     +26.3 ps   +31.6 ps
============  =========  =========

The worst hold of release 1.2 is in shift at FF, from ``scan_in[11]`` through its port delay cell to the
scan input of ``u_hold_buffer.g_stream[0].data[14]``, +4.7 ps against release 1.1's worst of +6.6 ps
(func at FF). No spare lies on that path: the spares have no timing path at all. Sign-off takes the
port's launch from the clock arrival at a reference register of the clock tree, while the flow's shift
repair, which reached +15.0 ps on its own view, took it from another. The flow's margins were kept as
they are, so this figure was not pushed up by a wider margin.
