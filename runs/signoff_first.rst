First whole sign-off
====================

Run SO1 is ``signoff run signoff/frx.toml`` at eight jobs on the routed build R1, in a clean clone of
the commit that added the back-end stages. It started with a pending list written before any layout
existed, so every check that passed still failed on its stale row ("nothing fails under the pending
row ...: remove the row"). Those rows were then taken off the list. The lines below are the run's own.

Checks that passed
------------------

Each of these reported all its real items as passed. The only failing item was the stale pending row.

=============  ============  ======  ================================================================
Check          Items passed  Time    Notes from the report
=============  ============  ======  ================================================================
lock           2 of 2        0 s
design         14 of 14      109 s
size           2 of 2        119 s
structure      7 of 8        154 s   unread inputs that are listed: 2 (``apb_paddr[1:0]``)
bench          18 of 18      181 s
antenna        0 of 1        189 s   the kit has no antenna rules
coverage       3 of 4        260 s   46 points in constant functions are not counted
placement      4 of 5        339 s
equiv          6 of 7        438 s   compared only with scan_en = 0; scan outputs not compared
crossings      13 of 14      489 s   mode shift only shifts scan chains, and was not searched
lvs            7 of 8        1413 s  the RAMs are black boxes taken as their LEF pins; no device
                                     extracted, the GDS's metal and vias traced to the cells' pins
gatesim        24 of 25      1558 s
grid           7 of 8        1662 s
rtl            7 of 8        1691 s  218 of 57,632 compare points rest on 20,000 random cycles, not
                                     on a full proof; the note names the first three, in ``u_crc_post``
mutants        2 of 2        2142 s  survivors include a stuck kill select of one lane slice, the
                                     test clock mux in the APB path and a stuck deskew write enable
power          6 of 7        2721 s  activity from a run without cell delays; RAM power is what
                                     Liberty and the macro figures state, so power is an estimate
=============  ============  ======  ================================================================

Timing, electrical and drop
---------------------------

========  ============  ======  ====================================================================
Check     Items passed  Time    Result
========  ============  ======  ====================================================================
slack     41 of 42      3169 s  ``fail hold/shift/FF: -0.003904 ns (at least 0), apb_pwdata[19] to
                                u_apb.map_hi_reg[19]$_DFFE_PP_/D; 12 of 38096 endpoints miss``
electric  11 of 13      3161 s  ``fail slew/func/SS: 5 pins over; worst _123557_/A1 0.3641 ns (at
                                most 0.32)``, the same in shift
corners   11 of 12      3169 s  passed on its real items; one set of RC rules serves SS and FF
parasit.  3 of 4        3164 s  passed on its real items
ir        2 of 3        3194 s  passed: 1.45% on VDD and 1.35% on VSS at 248 mW, fed over the M9
                                pin shapes
========  ============  ======  ====================================================================

The worst slacks by mode and corner, in ps, from the run's own reports:

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +80.5   +23.3
func   FF      +330.6  +5.6
shift  SS      +694.3  +12.1
shift  FF      +846.9  -3.9
=====  ======  ======  ======

The two misses led to the second routed build R2, whose record gives the cause and fix of each.
``signoff run --only slack,electrical`` on R2 (run SO1b, 25 minutes at six jobs) then read:

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +38.9   +25.5
func   FF      +342.8  +10.4
shift  SS      +640.8  +10.5
shift  FF      +822.4  +7.9
=====  ======  ======  ======

Every slack item passed. The electrical check still found five pins over the slew limit on the same
select net, now at most 330.5 ps against 320 ps::

    fail slew/func/SS: 5 pins over; worst repeat26251/A 0.3305 ns (at most 0.32), _095844_/A 0.3288 ns (at most 0.32)

One repeater halfway is not enough, because the driver's half of the net still carries a long wire.
A strong buffer at the net's source is the next attempt.

Later checks
------------

The run ended after 125 minutes with ``SIGNOFF FAIL``, every failure but slack, electrical and record
being a stale pending row. clocks (16 of 17), constrained (19 of 20), sdc (25 of 26), exceptions
(3 of 4), drc (3 of 4), macros (11 of 12) and routing (5 of 6) passed on their real items, and goals
passed (128 GB/s). The drc deck ran on 134 of the die's 667 windows, and its 145,054 markers lie in
16 rules that stock blocks break too, which are not judged. The constrained check notes that the three
resets are timed by their maximum delay alone, as intended. record found no ``runs/signoff.csv``.
The run reported 247.8 mW, 1.69 m of signal wire and 16,766 um2 of cell area.

What follows
------------

The mutant survivors named above get better tests. The rtl check's random-cycle points in the post-FEC
CRC tree come from the restructured XOR network, which equivalence proves against the synthesized
netlist.
