The FF Liberty's XOR arcs
=========================

Every timing stage of the flow reads the SS and FF libraries into one session, SS first
(the flow's setup script), so the SS cells are the linked cells and the FF cells are mapped onto them. The
hand-off views read one corner a session (the views script). In the platform, the RVT SIMPLE library at
FF is a link named ``..._SIMPLE_RVT_FF_nldm_211120.lib.gz`` that points to a 2025 characterization
(``..._250407``), while the SS and TT files and the LVT and SLVT files at FF are the 211120 ones. Both
RVT files hold the same 56 cells. The FF file has 14 timing groups more, each ``timing_sense :
non_unate`` without a ``when``. They are the A to Y and B to Y groups of XOR2xp5, XOR2x1, XOR2x2,
XNOR2xp5, XNOR2x1 and XNOR2x2 (``_ASAP7_75t_R``), and A to SN and B to SN of HAxp5, which the design does
not use. The conditional groups are in both files:

==========  =====  ==============================  ==============================
Cells       Input  SS 211120 and FF 250407         FF 250407 only
==========  =====  ==============================  ==============================
XOR2        A      positive_unate when !B,         non_unate, no condition
                   negative_unate when B
XOR2        B      positive_unate when !A,         non_unate, no condition
                   negative_unate when A
XNOR2       A      positive_unate when B,          non_unate, no condition
                   negative_unate when !B
XNOR2       B      positive_unate when A,          non_unate, no condition
                   negative_unate when !A
==========  =====  ==============================  ==============================

For the xp5 and x1 gates the unconditional group repeats the negative-unate group's tables, so in a
session of FF alone a falling input also reaches a falling output (and rising a rising one) with the
delay of the opposite edge. Read from the two files, over the first three slew and load indices, that is
up to 9.1 ps less than the positive-unate table on fall to fall and 6.4 ps less on rise to rise for the
half-drive gates, and 11.2 ps and 7.0 ps for the x1 gates. The x2 gates gain nothing there on same-edge
transitions, but the XNOR2x2's unconditional fall table lies up to 6.2 ps below its negative-unate rise
to fall table.

What the flow's session does
----------------------------

All figures come from ``scripts/ff_arcs.tcl`` (``make ff-arcs``) on R13, the clean build of commit
72c7751 (its final DEF has R11's SHA-256, ``fae54565...``), timed with R13's ``6_final.spef`` and the
functional constraints, in the router's own timer as the flow's stages use it. ``make ff-arcs`` on R14,
the rebuild in the working tree with the same DEF digest, repeated F1, F2, F3 and F4 with the same block
figures, worst endpoints and pin comparison.

====  ==========  ===================  =====================================
Run   Timer       Libraries read       Purpose
====  ==========  ===================  =====================================
F1    router      SS, then FF          as the flow's stages
F2    router      FF alone             as the hand-off views
F3    router      FF, then SS          the other order
F4    router      F2 with no SPEF      planted fault, must fail
====  ==========  ===================  =====================================

In F1 the router warns STA-1122 once for each of the six RVT XOR and XNOR cells, naming the FF cell's A
to Y group only, and leaves that group out because the linked SS cell has none. The B to Y group is left
out in the same way without a warning. F1 builds two arc sets from each input of the 26,431 XOR and XNOR
instances, and F2 three for the 18,803 RVT ones.

No path goes untimed. In F1 every one of the 52,862 inputs has its arcs to Y with a delay at FF, and the
same 192 inputs have no hold slack in F1, F2 and F3. These are the A and B pins of the 96 spare XOR2 and
XNOR2 cells, which are tied. What the flow leaves out is the faster delay. At FF it times a same-edge
transition on the conditional positive-unate arc alone, where a session of FF alone takes the lesser of
that arc and the unconditional one, so the flow credits the path with more hold slack than a session of
FF alone gives. The worst hold endpoints through the RVT half-drive gates at FF read:

=====  ==========================================  ========  ========  ========
Input  Endpoint (D pin)                            F1 (ps)   F2 (ps)   F1 - F2
=====  ==========================================  ========  ========  ========
A      ``u_fec_syndrome.syndrome[18]``             +36.27    +35.37    +0.90
A      ``u_verdict.verdict[1]``                    +46.04    +46.04    0.00
A      ``u_deskew_read.write_count[6][1]``         +49.45    +48.61    +0.84
A      ``u_verdict.judged[2]``                     +49.18    +49.18    0.00
B      ``u_fec_correct.crc_data[307]``             +20.58    +19.32    +1.26
B      ``u_fec_correct.crc_data[526]``             +20.70    +19.71    +0.99
B      ``u_fec_correct.crc_data[321]``             +23.23    +22.14    +1.09
B      ``u_fec_correct.out_data[307]``             +23.71    +22.45    +1.26
=====  ==========================================  ========  ========  ========

On ``crc_data[307]`` the flow takes the register's rising output through the XNOR2xp5's falling arc
(12.03 ps), and FF alone the falling output through the unconditional fall to fall arc (12.00 ps), whose
start is 1.24 ps earlier. Every input whose FF hold slack is under 50 ps (22 A pins, 917 B pins) reads at
most 0.91 ps (A) and 1.38 ps (B) more in F1 than in F2. The difference grows along chains of gates, to
19.4 ps at an input with 205.8 ps of slack. The block's worst FF hold slack is +7.46 ps in F1 and F2, on
a path through none of these gates, whose inputs read no less than +19.32 ps (F2). The largest difference
in one arc was found on 51 gates whose arcs were printed (``FF_ARCS_GATES``), chosen for the largest
input differences and the least hold slack. It was 10.92 ps on ``_127280_`` (XNOR2xp5, A fall to Y fall, 79 ps input slew),
35.35 ps in F1 against 24.43 ps in F2. Over those gates the rise to rise credit reached 5.77 ps (XOR2xp5,
A).

Reading FF first
----------------

F3 links the FF cells, so the FF corner is timed exactly as in F2. Every input's hold slack and every
printed FF arc equal F2's. SS then lacks the unconditional group, and the router warns STA-1111 for the
six cells and times that arc set at SS with the FF tables (0.77 V, 0 C). Those SS arcs come out up to 53
ps faster than the SS cell's own on the printed gates (``_106040_``, XOR2xp5, A rise to rise, 104.71 ps
in F1 against 51.76 ps in F3). Setup at SS takes the larger arc and does not change. Every input's
largest SS arc delay matches F1's within 0.003 ps, and the worst setup through the RVT half-drive gates
reads +75.50 ps and the block's +73.17 ps in both. Hold at SS falls by about 13 ps through these gates
(+92.98 to +79.66 ps through A, +60.75 to +47.75 ps through B), and the block's SS hold stays +26.47 ps.
No order gives both corners their own arcs, because the linked cell either has the unconditional group or
it does not, and the corner that differs loses it or borrows the other corner's tables.

No change is proposed. The flow's FF hold is at most 1.4 ps optimistic wherever these gates come within
50 ps of a hold failure, the block's worst FF hold is set elsewhere, and sign-off, not the flow,
judges the hold. Reading FF first would trade this for an SS corner timed partly on FF tables and would
change the linked library that repair sizes from, which was not tried.

What failed or went unchecked
-----------------------------

F4, with a missing SPEF, stopped as it must (``no parasitics at ...``). The arc search
covered 51 gates, not all 18,803 RVT ones. The shift mode was not timed. The FF setup figure differs
between F1 and F2 (+280.59 against +281.26 ps) and F3 reads F1's, which was not traced. No flow stage was
run with another order. Sign-off's own timing was not run for this record.
