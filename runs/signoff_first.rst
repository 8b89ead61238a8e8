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
rtl            7 of 8        1691 s  218 of 57,632 compare points, all in ``u_crc_post``, rest on
                                     20,000 random cycles, not on a full proof
mutants        2 of 2        2142 s  survivors include a stuck kill select of one lane slice, the
                                     test clock mux in the APB path and a stuck deskew write enable
power          6 of 7        2721 s  activity from a run without cell delays; RAM power is what
                                     Liberty and the macro figures state, so power is an estimate
=============  ============  ======  ================================================================

Checks not yet reported
-----------------------

Timing (slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics), drc, ir,
routing, macros, goals and record had not reported when this record was written, 47 minutes into the
run. They stand in the pending list with the best figure that another run gives. An earlier trial of
the timing group on a routed build of the three-stage netlist took 90 minutes and ended with the clocks
check stopped by its time-out after 60 minutes, so the timing group is expected to be the last to end.

What follows
------------

The mutant survivors named above get better tests. The rtl check's random-cycle points in the post-FEC
CRC tree come from the restructured XOR network, which equivalence proves against the synthesized
netlist.
