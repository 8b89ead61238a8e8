Kenmare-FRX receive path
========================

Kenmare-FRX is the receive path of one CXL 3 x16 port. It takes sixteen lanes of 64 bits per
``rx_pclk`` cycle from the PHY, aligns the lanes in sixteen deskew RAMs, rebuilds each 256-byte
flit as an even and an odd 128-byte half in ``core_clk``, and hands the halves to the ARB/MUX.
The even half leaves as soon as its own CRC passes. The odd half follows with the flit's verdict
once FEC and the odd-half CRC are done. When FEC changes a byte that has already left, the block
kills that half, NAKs the flit, and parks later flits in a 64-flit hold buffer until the replay
arrives, so the ARB/MUX still receives every flit once and in order.

The block is one flat level named ``frx``, built in ASAP7 for 1.0 GHz. This document is its
specification. The ports and registers are specified for verification in *Kenmare-FRX interface*.
The level ``frx-cr1`` adds change CR1, with which NAK_TIMEOUT 0 turns the NAK timer off, and is laid
out on ``frx``'s outline, pins, floorplan and clock entry. ``frx-south`` has the same function on
another outline (Derivative frx-south).

Clocks and modes
----------------

===========  =======  ============================  ==================================================
Clock        Period   Source                        Logic
===========  =======  ============================  ==================================================
core_clk     1.0 ns   controller PLL                deskew read, datapath, hold buffer, east ports
rx_pclk      1.0 ns   PHY, asynchronous             PIPE input, lane map, deskew write
apb_clk      10 ns    asynchronous                  APB registers
scan_clk     10 ns    test pin, mode shift only     every flip-flop in mode shift
===========  =======  ============================  ==================================================

``rx_pclk`` may run up to 300 ppm faster or slower than ``core_clk``. Each functional clock
passes a test clock mux that selects ``scan_clk`` while ``test_mode`` is 1. The block has two
modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and only
``scan_clk`` runs.

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n``, ``rx_rst_n`` and ``apb_rst_n``.
A reset is asserted asynchronously and released through a three-flop reset synchronizer in its
domain. Control registers take the synchronized reset synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. Datapath registers have no reset. While ``test_mode`` is 1
the synchronized resets are held inactive.

Every reset is also seen, through its own synchronizer, by the domains that depend on it.

==============  ==========  ============================================================================
Reset           Minimum     Effect
==============  ==========  ============================================================================
rx_rst_n        20 ns       Clears the lane map pipeline and every write pointer, and returns every lane
                            to the search for a SKP ordered set. ``core_clk`` sees it and flushes the
                            deskew read side. Flits in flight in the core are finished normally. Flits
                            lost at the input are recovered by NAK once traffic returns.
core_rst_n      20 ns       Clears the whole core: pipeline valid bits, hold buffer rows, sequence
                            state, NAK state and counters. From the first ``core_clk`` edge after
                            ``core_rst_n`` is asserted, ``arb_valid`` and ``nak_valid`` are 0. At that
                            edge ``arb_data`` may take the half that was due. ``rx_pclk`` sees it and
                            holds every lane in search with its write pointer at 0. After release the
                            core starts a realignment.
apb_rst_n       50 ns       Returns the APB registers to their reset values. The block then carries the
                            reset configuration to ``core_clk`` once, which realigns the lanes if the lane
                            map, reversal or SKP interval changed. ``apb_pready`` is 0 while it is asserted.
==============  ==========  ============================================================================

The minimum lengths cover three synchronizer stages in the slowest clock that must see the reset,
with margin: 20 ns is ten cycles of ``core_clk`` and of ``rx_pclk``, and 50 ns is five cycles of
``apb_clk``. After the core comes out of reset, the sequence state expects sequence number 0.

Flit format
-----------

A flit is 256 bytes. The even half is flit bytes 0 to 127 and the odd half is bytes 128 to 255.
Byte *n* of a half travels on logical lane *n* mod 16, so one PIPE word of lane *L* carries half
bytes *L*, *L* + 16, ... *L* + 112, with half byte *L* + 16\ *k* in word bits 8\ *k* + 7 to 8\ *k*.
The first word of a flit on every lane carries the even half and the second the odd half.

===========  =========  =======================================================
Half         Bytes      Content
===========  =========  =======================================================
even         0 - 1      flit header
even         2 - 121    payload
even         122 - 127  CRC over bytes 0 to 121
odd          0 - 115    payload
odd          116 - 121  CRC over bytes 0 to 115
odd          122 - 127  FEC check bytes
===========  =========  =======================================================

The header is 16 bits, byte 0 in bits 7 to 0. Bits 9 to 0 are the sequence number, bit 10 is the
replay flag, bit 11 is reserved and bits 15 to 12 are the flit type. The block reads only the
sequence number. The flit type and replay flag reach the ARB/MUX in the data.

CRC
~~~

Both halves carry a 48-bit CRC with the generator polynomial

    G(x) = x^48 + the terms x^i for each set bit i of 0xF2A7_52E6_B439.

The CRC starts from zero and has no final inversion. For the check, a half is read as the
polynomial M(x) = sum of h\ :sub:`p` x\ :sup:`1023-p` over p = 0 to 1023, where h\ :sub:`p` is bit
p mod 8 of half byte p div 8. A half passes when M(x) mod G(x) is zero. The sender fills check
byte *m* (half byte 122 + *m*, or 116 + *m* in the odd half) so that bit *b* holds the coefficient
of x\ :sup:`47-8m-b` of the message times x\ :sup:`48`, modulo G(x). The odd half is checked
with its six FEC bytes forced to zero. That multiplies its remainder by x\ :sup:`48` mod G(x),
which is zero exactly when the odd CRC matches, so both halves use the same check and no byte
moves between lanes.

FEC
~~~

The FEC works over GF(2\ :sup:`8`) with the primitive polynomial x\ :sup:`8` + x\ :sup:`4` +
x\ :sup:`3` + x\ :sup:`2` + 1 and alpha = 0x02. Flit byte *n* belongs to interleave *j* = *n* mod 3
at position *k* = *n* div 3. Interleave 0 has 86 positions and interleaves 1 and 2 have 85. Each
interleave has two syndromes, S0 (the XOR of its bytes) and S1 (the XOR of each byte times
alpha\ :sup:`k`). The six check bytes (flit bytes 250 to 255) make all six syndromes zero. They
sit at positions 84 and 85 of interleave 0 (bytes 252 and 255) and 83 and 84 of interleaves 1 and
2 (bytes 250, 253, 251 and 254). The sender computes them after both CRCs are in place.

The decoder treats each interleave alone. With both syndromes zero the interleave has no error.
With both nonzero, the error is at position *k* = (log S1 - log S0) mod 255 and its value is S0.
It is corrected when *k* is a position of that interleave. Otherwise, or when exactly one syndrome
is zero, the flit is uncorrectable. One byte error in each interleave is corrected, which covers a
burst of up to three bytes.

Lanes, SKP ordered sets and deskew
----------------------------------

A lane word equal to ``64'hAAAA_AAAA_AAAA_AAAA`` is a SKP word and ``64'hE1E1_E1E1_E1E1_E1E1``
is a SKP end word. A SKP ordered set is zero or more SKP words followed by one end word, from one to
eight words in all (five is normal at 64 GT/s). The link sends a set on every lane at the same flit
boundary, after every SKP_INTERVAL flits. The interval is a register, 256 flits after reset and at
least 16.

The lane map first applies the lane map and reversal. Logical lane *L* takes physical lane
*P* = MAP[*L*], or 15 - MAP[*L*] when reversal is on. The map is a registered 16-way crossbar in
``rx_pclk``.

Each logical lane has a deskew FIFO, one two-clock 64-word RAM. Its write side searches for a SKP
ordered set, treating any SKP or end word as the start of one. The first word after the end word is
written to entry 0, so entry 0 of every lane holds the first word of the same flit. From then on the
write side accepts a set only where the schedule puts one, after exactly 2 x SKP_INTERVAL data words
since the previous set. A word elsewhere is data even if it matches a SKP pattern, so payload can
never be taken for a SKP ordered set. A data word where a set is due, or a word inside a set that is
neither a SKP nor an end word, is a schedule error. The lane then returns to search. Every SKP
ordered set is dropped, and each lane records its write count at the end of each set.

The read side reads all sixteen RAMs at one shared address. It reads an even half only in an even
``core_clk`` cycle in which every lane's synchronized write pointer shows both words of the flit.
The odd half follows in the next cycle. Even halves therefore always leave in even cycles, whatever
the ppm offset between the clocks.

Alignment is checked at every SKP ordered set. The first lane to report the write count of a set
opens a window of 24 ``core_clk`` cycles, and every other lane must report the same count within it.
Counting reports alone would not do, because a lane that started one set early reports the same
count one interval sooner. The read side flushes every FIFO and realigns at the next SKP ordered set
when

* a lane reports a different count, or none within the window,
* a lane reports a schedule error,
* a lane holds 56 or more unread words, which also covers a lane that fills before every lane has
  started,
* a lane-map, reversal or SKP interval change or a REALIGN request arrives from the registers, or
* ``rx_rst_n`` or ``core_rst_n`` is asserted.

A flush is a four-phase handshake between the read and write sides. The read side raises its request
and clears its pointer. The write side returns every lane to search with a write count of zero,
captures the lane map and SKP interval, and acknowledges. Both then drop their signals. Each flush
counts one realignment. The realignment that a core reset starts is not counted. Lane-map and
reversal writes therefore take effect only through a realignment. Flits lost in a flush are
recovered by the sequence rules below.

The lane-to-lane skew, including any difference in SKP ordered set length, must stay below 16 words,
which the 24-cycle window covers with the synchronizer delay.

Core pipeline
-------------

Cycles count from c0, the cycle in which the deskew RAMs deliver the even half. The table is for
three FEC stages, the planned count. The build uses two, which moves the verdict to c8 and the even
release to c5, as the paragraph after the table explains.

=====  ==========================================  ==========================================
Cycle  Even half                                   Odd half
=====  ==========================================  ==========================================
c0     deskew RAMs read
c1     RD register, 1,024 bits in lane order       deskew RAMs read
c2     raw CRC remainder, even FEC syndromes       RD register
c3     raw CRC pass, release decision              full FEC syndromes
c4     output register, even half released         FEC stage 1: error value and location
c5                                                 FEC stage 2: location decoded, range checked
c6     corrected even half                         FEC stage 3: correction applied
c7     post-FEC CRC remainder                      corrected odd half
c8                                                 post-FEC CRC remainder
c9                                                 verdict register, odd half or kill released
=====  ==========================================  ==========================================

The CRC and syndrome trees are linear, so they take the half in lane order from the RD register.
Only the output bus is in byte order. The raw CRC tree checks even halves as they are read. The
post-FEC tree checks the corrected even half in one cycle and the corrected odd half in the next.

The FEC pipeline has FEC_STAGES stages, 2 to 4. The verdict falls in c(6 + FEC_STAGES). The even
half leaves in c4 when FEC_STAGES is odd and in c5 when it is even, so the distance between the two
releases stays odd and the two kinds of output slot never meet. The build uses two stages, which bring
the cell count nearest the estimate. The even half then leaves in c5 and the verdict falls in c8, inside
the bounds of 5 and 9 cycles. With two stages the first stage looks up both logarithms and subtracts
them, and the second decodes the location, checks its range and applies the correction.

Output slots and the verdict
----------------------------

The ARB/MUX port carries one item a cycle: an even half, an odd half or a kill. At full rate a new
flit is read every two cycles, so even halves and verdict slots take alternate cycles. With two FEC
stages the even halves use odd cycles and the verdict slots even cycles.

The block is DIRECT when no hold-buffer row is valid or reserved, no withheld flit is in flight and
it is not dropping flits. Otherwise it is QUEUED.

Two sequence numbers describe the state. D is the oldest sequence number not yet delivered. H is
the next new sequence number, one past the highest accepted. Sequence arithmetic is modulo 1024.

Release
~~~~~~~

In c3 the block decides whether the even half leaves. It leaves when the block is DIRECT, its raw CRC
passed, its header sequence number equals H, and no kill is pending. H then advances. Otherwise the
flit is withheld, and a withheld bit travels with it to its verdict. A raw CRC failure or a sequence
number other than H makes the block QUEUED from c3, so every later even half is withheld as well.

Verdict
~~~~~~~

In the verdict cycle the block judges the flit from the corrected data.

* The header is trusted when the raw or the post-FEC CRC of the even half passed. The sequence
  number is taken from the corrected header when the post-FEC even CRC passed, else from the raw one.
* The verdict is good when FEC found the flit correctable, the post-FEC CRC of the odd half passed,
  and either the even half was released and FEC changed none of its bytes, or it was withheld and its
  post-FEC CRC passed.

For a released flit, a good verdict with no kill pending puts its odd half in the verdict slot, and
D advances. Otherwise the slot carries a kill for its even half. A bad verdict also makes a kill
pending for every later released flit still in flight, makes the block QUEUED, and reserves the
flit's row with a selective NAK. A released flit that is killed only because a kill was pending is
stored in its row if its own verdict is good, as a withheld flit is.

This is the one-cycle loop of the design. The verdict register drives the output register's
enables, the 1,024-bit output mux select and the eight hold-buffer RAM enables in the cycle in
which it is set. A bad verdict in the verdict cycle of flit *f* therefore withholds the later flit
whose even half is at the output stage in that cycle (flit *f* + 3 with three FEC stages, *f* + 2 with
two). Everything that does not depend on the verdict is
computed a cycle earlier.

Hold buffer
-----------

The hold buffer is a reorder buffer of 64 rows, indexed by sequence number mod 64. A row is EMPTY,
RESERVED (awaited from the link, its NAK sent or pending) or VALID (both halves stored). The window
is D to D + 63, and H - D never exceeds 64. Even halves go to the even bank, four RAMs of 256 bits
each holding four lane slices, and odd halves to the odd bank at the same row.

Every withheld flit, and every released flit killed behind a bad verdict, is written at its verdict
from the corrected data: its even half in the verdict cycle and its odd half in the next. The bank
phases follow the parity of the verdict cycle. The even bank is written in cycles of that parity and
read in the others, and the odd bank the opposite, so no single-port RAM sees a write and a read in
one cycle, for any FEC_STAGES.

The read side works in QUEUED. When row D is VALID and no kill slot is still pending, it reads the
even half in an even-bank read cycle and the odd half in the next cycle. They appear on the ARB/MUX
port one cycle after each read, in consecutive cycles. The row then becomes EMPTY and D advances.
The read side waits at a RESERVED row until the replay fills it.

The block returns to DIRECT at the first cycle at which its conditions hold and the next direct even
half would leave after the last odd half read from the buffer.

Drain
~~~~~

Under sustained traffic, flits keep arriving while withheld flits are in flight, so the block would
never meet the DIRECT conditions and would lose the five-cycle latency for good. In QUEUED with no
row RESERVED and no flits being dropped, the block therefore pauses the deskew reads, so that no
new flit starts while the buffer empties.

A pause starts only when at most one complete flit waits in the deskew FIFOs, that is when the lane
with the fewest unread words holds at most two. Reads stop from the cycle after these conditions are
met, and flits already read go on through the pipeline. The pause then holds until the block is
DIRECT again or a lane reaches 40 unread words. A pause that ends at 40 words does not start again
until the FIFOs are back at one waiting flit, which the SKP ordered sets bring about while reads run
at full rate. A change out of QUEUED, a RESERVED row or dropping ends a pause at once. Starting from
nearly empty FIFOs, one pause can remove about 19 flits of backlog, so a pause that starts too late,
after the FIFOs have grown during a long replay, would end at 40 words again and again without
reaching DIRECT.

Under sustained traffic QUEUED can therefore last thousands of cycles. After a pause that ends at 40
words, only the SKP ordered sets shrink the FIFOs, so DIRECT returns within about 40 / (words per SKP
ordered set) SKP intervals. With five-word sets at the reset interval of 256 flits, that is about
4,000 ``core_clk`` cycles.

Sequence numbers and NAKs
-------------------------

A withheld flit is classified at its verdict.

* An untrusted flit is discarded. If a row is RESERVED, the selective NAK of the oldest reserved row
  is sent again. Otherwise, while dropping, the go-back NAK for X is sent again if row X mod 64 is
  free, and else nothing is sent, since the read of row D then frees row X and sends the go-back NAK.
  Otherwise, if H - D is below 64, row H is reserved with a NAK and H advances, which NAKs the
  expected flit. Otherwise every row is VALID, and the flit is taken as flit H, which does not fit: the
  block starts dropping with X = H, as below.
* A trusted flit is placed by its distance d = seq - D.

  * d of 512 or more: an old duplicate, discarded.
  * d below 64 and its row VALID: a duplicate, discarded.
  * d below 64 while dropping, after the first dropped number X (seq - D above X - D): discarded.
  * d below 64 otherwise: every row from H to seq - 1 is reserved with a NAK, and H moves past seq.
    The row becomes VALID if the verdict is good, or RESERVED with a NAK if not. A flit with
    sequence number X ends the dropping.
  * d from 64 to 511: the flit does not fit and is discarded. If the block is not dropping yet, every
    row from H to D + 63 is reserved with a NAK, H becomes D + 64, and dropping starts with
    X = D + 64.

While dropping, the block sends a go-back NAK for X each time row X mod 64 becomes free, and again
at each timeout while row X mod 64 is free, so the transmitter resends X and what follows once they
fit. Flits older than X
that fit are still accepted. Flit X itself is stored and ends the dropping, and a go-back NAK still
due at that moment is not sent.

The NAK port carries at most one NAK a cycle. A due go-back NAK goes first, then the pending
selective NAK of the lowest distance. A timer of NAK_TIMEOUT ``core_clk`` cycles restarts whenever
D advances or a row becomes VALID. When it expires, every RESERVED row gets its NAK again.

Memories
--------

===============  =====  ==================  ================  ================================  ======================
Use              Count  Macro               Size (um)         Clocks                            Wrapper
===============  =====  ==================  ================  ================================  ======================
deskew FIFO      16     fakeregfile_64x64   8.36 x 28.0       wclk rx_pclk, rclk core_clk       frx_deskew_ram
hold buffer      8      fakeram7_64x256     33.25 x 46.8      clk core_clk                      frx_hold_ram
===============  =====  ==================  ================  ================================  ======================

Both macros have only a typical timing view, so timing derates them by 10%, and the 218 ps access
reads as 240 ps. Every input has 50 ps of setup and of hold. The project's own simulation models
stand behind the wrappers, because the shipped models are missing or have other ports.

Sizes and margins
-----------------

============================  =================  ===========================================================
Quantity                      Value              Derivation
============================  =================  ===========================================================
throughput                    128 GB/s           one 128-byte half per 1.0 ns ``core_clk`` cycle
hold buffer reach             128 ns             64 flits at one flit per 2 ns
deskew FIFO                   64 words           16 words of skew, 3 of synchronizer delay, 12 of drain pause,
                                                 and the ppm drift between two SKP ordered sets
overflow threshold            56 words           64 minus the synchronizer delay and one flit
drain pause limit             40 unread words    56 minus the 12 words of one pause and margin
even-half latency             c5                 c4 or c5, whichever keeps the distance to the verdict odd
verdict latency               c8                 c(6 + FEC_STAGES) with FEC_STAGES = 2
============================  =================  ===========================================================

Floorplan
---------

The core is sized from the measured cell and RAM area of the netlist at a starting utilization of 47%
and an aspect of 1.3, taller than wide, so that the sixteen lanes stack along the long west and east
edges. Widths snap to 0.432 um, a multiple of the site width and the M5 pitch, and heights to 2.16 um,
a multiple of the row height and the M4 pitch, so that the RAM pins land on tracks and the RAM edges on
row boundaries. A margin of 2.16 um surrounds
the core. The outline was frozen with the RTL, when the cells and RAMs of the netlist filled 46.9% of
the core (run R1). The flow holds this core (``CORE_SIZE``) whatever the netlist's area, so that the
pins stay where the top level expects them. The smaller netlist of release 1.1 fills 46.2% of it at
the start (run R9).

==========  =================  ==========  ===================================================
Outline     Size (um)          Area (um2)  Note
==========  =================  ==========  ===================================================
die         223.344 x 289.440  64,644
core        219.024 x 285.120  62,448      4,056 sites by 1,056 rows, 1.30:1
lane slice  219.024 x 17.820               16 horizontal bands, lane 0 at the south
==========  =================  ==========  ===================================================

The slices set the order of the pins and RAMs. Lane *L* enters on the west edge beside slice *L*, its
deskew RAM stands beside it, and its ARB/MUX bytes leave on the east edge beside it. The RAMs stand in
four columns, and the space between and beside them is left to the placer.

=====================  ===================  ==========  ==============================================
Column, west to east   x (um)               Width (um)  Content
=====================  ===================  ==========  ==============================================
west band              2.160 to 26.352      24.2        room for the ``rx_pclk`` input logic
deskew RAMs, west      26.352 to 34.712     8.36        lane 2\ *p*, pins east, beside slices 2\ *p* and
                                                        2\ *p* + 1
deskew channel         34.712 to 44.928     10.2        pins of the west deskew column
deskew RAMs, east      44.928 to 53.288     8.36        lane 2\ *p* + 1, pins east, beside the same slices
datapath               53.288 to 122.256    69.0        placed freely
hold RAMs, even bank   122.256 to 155.506   33.25       groups 0 to 3, pins east, group *G* beside
                                                        slices 4\ *G* to 4\ *G* + 3
hold channel           155.506 to 175.824   20.3        pins of both banks
hold RAMs, odd bank    175.824 to 209.074   33.25       groups 0 to 3, pins west
output strip           209.074 to 221.184   12.1        room beside the east pins
=====================  ===================  ==========  ==============================================

Each RAM is centred in height on its slices, and every RAM is fixed before placement. The deskew RAMs are
mirrored so that both columns face east, the west column into the deskew channel and the east column
into the datapath. The two hold banks face each other across the hold channel.

Pins
~~~~

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. Spans are
fractions of the core edge, from the south or from the west.

=====  ===============  ===========================================================================
Edge   Span             Pins, in order
=====  ===============  ===========================================================================
west   0 to 0.485       lanes 0 to 7, each lane's 64 ``pipe_rx_data`` bits followed by its
                        ``pipe_rx_valid``
west   0.485 to 0.515   clock entry, from the south: ``apb_rst_n``, ``core_rst_n``, ``rx_rst_n``,
                        ``test_mode``, ``rx_pclk``, ``core_clk``, ``scan_clk``, ``apb_clk``
west   0.515 to 1       lanes 8 to 15, as lanes 0 to 7
east   0 to 1           ``arb_data`` bytes 16\ *k* + *L* (*k* = 0 to 7) beside slice *L*, and between
                        slices 7 and 8 ``arb_valid``, ``arb_half``, ``arb_kill``, ``arb_seq``,
                        ``nak_valid``, ``nak_selective``, ``nak_seq``
north  0.25 to 0.48     ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
                        ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
south  0.05 to 0.95     ``scan_in`` and ``scan_out`` of each chain in chain order from the west, with
                        ``scan_en`` between chains 7 and 8
=====  ===============  ===========================================================================

The clock entry takes 3% of the west edge, about 8.6 um centred on the boundary of slices 7 and 8, so
its eight pins stand about 1.07 um apart against about 0.27 um for the PIPE pins.

Blockages
~~~~~~~~~

=========================  ====================================================  ================================
Blockage                   Extent                                                Purpose
=========================  ====================================================  ================================
pin keep-out               rows cut for 3.0 um in front of each RAM's pin edge,  no cell or tap in front of the
                           1.08 um beyond its ends                               RAM pins
RAM halo                   1.08 um around each RAM                               taps and endcaps start clear of
                                                                                 the RAM
channel mouths, soft       each gap between stacked RAMs of one kind, across     the wires that leave the
                           all their columns and pin keep-outs                   channels
=========================  ====================================================  ================================

The channel mouth blockages are soft, so repair buffers may still go there. Blocking each whole gap
rather than 6 um of it brought the placed congestion from 12,047 to 5,120 gcell edges over the
adjusted capacity (run P1). Taps stand every 25 um in every row piece.

Spare cells
-----------

From release 1.2 the base layers hold 48 groups of spare cells, so that a later change of function can
be made in metal and vias alone. A group is twelve cells, 4.16 um of row in all and 1.12 um2.

==========  ========  =====  ==================================================================
Cell        Kind      Count  Use in a change
==========  ========  =====  ==================================================================
NAND2xp5    nand2_*   2      any two-input function from two of them, or a zero test with a NOR
NOR2xp33    nor2_*    2      the same, in the other polarity
INVx1       inv_*     2      a polarity change
AO22x1      ao22      1      a two-way select, or an AND of two signals with the other pair tied
XOR2xp5     xor2      1      a compare, a parity or a count bit
XNOR2xp5    xnor2     1      the same, inverted
BUFx2       buf       1      drive for a longer patch net
DFFHQNx1    dff       1      a new state bit; it is no scan flop and joins no chain
TIELOx1     tie       1      holds every input of the group low
==========  ========  =====  ==================================================================

The smallest drives are chosen because a change to control logic drives few loads over a few microns,
and small inputs keep the tie net light. Release 1.1 left 804 cells and 133 um2 under its goals of
105,000 placed cells and 15,830 um2, which stay the goals of 1.2. The 48 groups take 576 cells and
54 um2, about two thirds of the cell headroom and 40% of the area headroom. The rest is left for the
layout's own churn, because sign-off counts a spare like any other cell. A grid over the whole core at
20 um would need about 150 groups and overrun both goals.

Groups stand only over the control logic, where a change of function is likely. Control registers
are a unit's flip-flops other than its wide data registers (the output stage's four data pipes, the
hold buffer's stream data and the deskew read data) and the synchronizer stages. The datapath trees
(CRC, FEC, lane and output data) get no group.

==========  ===================  ================  ======
Region      Unit                 Sequential cells  Groups
==========  ===================  ================  ======
verdict     ``u_verdict``        610               14
hold        ``u_hold_buffer``    166               8
out         ``u_out``            20                4
apb         ``u_apb``            273               8
counters    ``u_counters``       256               8
deskew      ``u_deskew_read``    307               6
==========  ===================  ================  ======

The counts are the sequential cells that the placement stage clusters, clock gates among them. The
spare report counts flip-flops by name, so its figures are a little lower. The verdict and NAK logic gets
the most groups, since its rules are the likeliest to change, and
the deskew control only a few. Within a region, the groups stand where the control registers
cluster after the timing-driven global placement: the registers are divided into as many clusters as
the region has groups, and each group starts at the register nearest its cluster's centre. Settings
``SPARE_GROUPS``, ``SPARE_CELLS`` and ``SPARE_DATAPATH`` give the regions, the mix and the
registers left out.

Each group has its own tie cell, and every input of the group, the flip-flop's D and clock included,
sits on the tie's net (``spare_REGION_NN_lo``). A tie in each group keeps a patch within its group's
few microns, and a tied clock keeps the flip-flop out of the clock tree and off every timing path.
Cells are named ``spare_REGION_NN_KIND``.

The groups are placed by the timing-driven placement stage, after global placement, repair and
sizing, and are legalized with every other cell. Placed ahead of repair, the same groups changed
repair's course by two sized cells in 29,680 and cost 127 um2 more than release 1.1 after routing
(run SP1), so they come after it (run R11, the build of release 1.2). The combinational spares, the tie cells and the tie nets are
dont_touch, so that later repair, sizing and buffer removal leave them. The flip-flop is not
dont_touch, because the tree builder stops on a fixed register, but with its clock tied it has no
timing path that sizing would act on and no clock pin that the tree builder would count as a sink.
Scan flops are swapped in and chained before the spares exist, so no spare flip-flop is in a chain.
The floorplan and scan check knows the groups by region, number and kind, takes the spare flip-flops
out of its chain check, and still requires every other flip-flop in a chain. The spare report
gives each group's place and the distance from every control register to the nearest full group, and
fails on a spare input that is not tied or a spare output that has a load.

Power grid
----------

The block draws from one supply pair, VDD and VSS, whose pins are the M9 straps. Rails on M1 and M2
follow the rows, and straps on M5 to M9 carry the current down to them.

=====  ==========  ============  ==========  ============================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Role
=====  ==========  ============  ==========  ============================================
M1     0.018                     row         rails
M2     0.018                     row         rails
M5     0.12        0.072         2.7         straps over the standard-cell rows
M6     0.288       0.096         5.4         straps
M7     0.544       0.256         10.8        straps
M8     1.6         1.2           10.8        straps
M9     1.6         1.2           10.8        straps and the block's power pins
=====  ==========  ============  ==========  ============================================

The RAMs take their supply on M4 pins. Each RAM has M5 straps of 0.12 um every 2.16 um across those
pins, joined to M6, inside a 1 um halo. Each RAM is taken to draw a fixed power, the same that
sign-off's drop check uses.

==================  =====  =========  ==========
RAM                 Count  Each (mW)  Total (mW)
==================  =====  =========  ==========
fakeram7_64x256     8      4.0        32
fakeregfile_64x64   16     1.5        24
==================  =====  =========  ==========

The static drop of each rail must stay at 2% of the supply or less. Most of the drop arises in the
thin M1 and M2 rails, so the M5 straps stand every 2.7 um, which keeps every point of a rail within
1.35 um of a via stack. The via arrays between M6 and M7 and between M8 and M9 have their cut pitch
set, because the default arrays break the cut spacing rules. Sign-off's drop check read 1.45% on VDD
and 1.35% on VSS at 248 mW, fed over the M9 pin shapes (run SO1, on R1). The power figure is an
estimate, because its activity comes from a run without cell delays and the RAM power from the macro
figures. The grid has not changed since.

Clock tree
----------

Every clock enters at the middle of the west edge, at the boundary of lane slices 7 and 8. ``core_clk``,
``rx_pclk``, ``apb_clk``, ``scan_clk`` and ``test_mode`` stand side by side there, with the three raw
resets beside them (section Pins). The three test clock muxes (section Clocks and modes) and a buffer
for each clock pin, ``scan_clk``'s included, are placed at the entry by the floorplan script and fixed
before placement, so both modes start every tree from one point a few micrometres from the pins. The
inverter that drives the mux selects stands beside ``test_mode``, so the select nets stay inside the
entry.
``scan_en`` and the scan chain ends stay on the south edge and the APB data on the north edge.

From the entry the ``core_clk`` trunk runs about 110 um to the die centre, against about 143 um from
the middle of the north edge where ``core_clk`` entered before. The ``rx_pclk`` domain lies in the
west band beside the entry. The ``deskew_rclk`` branch to the deskew RAM columns shortens from about
360 um to about 190 um, so the clock script puts delay cells behind its tap to keep its offset.

Each clock has a main tree from its mux, built from BUFx12, BUFx16f and BUFx24 cells with a BUFx24
root. The trunks, which are the first three levels from each mux and the offset branches, are routed at
double width and spacing, because they leave the entry side by side with the raw resets toward the same
RAM columns. Clock gates stand at the centre of the registers they clock.
The trees are balanced at FF to within 20 ps of the latest one, so that in mode shift, where
``scan_clk`` drives every tree, the paths between the domains meet hold. Only the functional mode
bounds those paths, by their maximum delay.

=====================================  ======  ==============================================
Budget                                 Limit   Applies to
=====================================  ======  ==============================================
insertion delay, latest register, SS   350 ps  every clock, ``scan_clk`` in mode shift included
skew among registers with no offset    80 ps   every clock, at SS and FF
=====================================  ======  ==============================================

Insertion is the latest arrival at a register, midway between early and late, measured by the
project's clock script on the routed database.

===============  ============  ============  =============  ============
Clock at SS      R1            R2            Expected       R5
===============  ============  ============  =============  ============
core_clk         344.4 ps      342.5 ps      317 to 327 ps  329.1 ps
rx_pclk          323.3 ps      not recorded                 305.1 ps
apb_clk          306.2 ps      not recorded                 284.3 ps
scan_clk, shift  not measured  529.1 ps      320 to 330 ps  332.9 ps
core_clk skew    36.3 ps       32.8 ps                      36.9 ps
===============  ============  ============  =============  ============

R2's ``scan_clk`` figure is the one that led to the new entry. ``scan_clk`` then crossed a chain of six
buffers from its south pin to muxes at the north and west clock pins. The expected figures come from the
review of the new entry in *Design review*, section Clock entry. R5 is the build of the new entry
that sign-off run SO3 judged, with stronger tree buffers than the review assumed.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Three groups of RAM clock pins are clocked early, each from a branch of its own that starts at a tap on
its mux output, so the main tree is not delayed. The clock script holds the table and sizes each
offset at FF.

============  ========  ===============  ======  ==================================================
Offset        Clock     Sinks            At FF   Reason
============  ========  ===============  ======  ==================================================
deskew_rclk   core_clk  16 ``rclk``      60 ps   hold of the read address and enable, and the read
                                                 data gain the time into the RD register
deskew_wclk   rx_pclk   16 ``wclk``      50 ps   hold of the write data, address and enable, which
                                                 come straight from the lane write registers
hold_ram_clk  core_clk  8 ``clk``        50 ps   hold of the write data and enables, and the read
                                                 data gain the time into the output register
============  ========  ===============  ======  ==================================================

Every RAM input has 50 ps of hold (section Memories). The registers that drive the RAM inputs are
clocked at the tree's mean arrival and stand close to the RAMs, so at FF, where cell delays are
shortest, their clock-to-output and wire alone would not cover that hold. Clocking the RAM early by at
least its hold leaves the register and wire to cover only the hold uncertainty and the clock OCV.
``deskew_rclk`` is asked 10 ps above the hold. The offsets are sized at FF, where they bind, and the
same branches come out about 1.7 times as early at SS (run R1: 103.3, 80.7 and 72.8 ps at SS against
60.2, 48.0 and 41.8 ps at FF).

The access time bounds an offset from above. The read data leave the RAM at least 196 ps after its
early clock (218 ps less 10%), and at SS that must exceed the offset there, the hold uncertainty and
the clock OCV, or the register that captures the read data misses hold. The offset is also taken from
the setup of every path into the RAM, which must still fit its cycle at SS (section Timing budgets). In
return the read data, whose access is the longest part of their cycle, gain the offset. The measured
slack on both sides of every offset is in *Clock offsets*, generated from each routed build.

Timing budgets
--------------

The RAM read paths and the verdict loop are the paths that the floorplan and the clock tree are built
around. The table divides their 1.0 ns cycle at SS, with 30 ps of setup uncertainty, and leaves the
rest for wires, buffers and logic. The RAM access, derated by 10%, and the RAM setup come from the
typical-only views (section Memories), so every column is an estimate. Flop figures are round values from the
SS views of the scan flops.

===========================================  ===========  =========  ============  ============
Item at SS (ps)                              Deskew read  Hold read  Verdict to    Verdict to
                                                                     RAM enables   output stage
===========================================  ===========  =========  ============  ============
cycle                                        1000         1000       1000          1000
setup uncertainty                            -30          -30        -30           -30
launch, RAM access or flop clock to output   -240         -240       -100          -100
capture setup, flop or RAM                   -40          -40        -50           -40
offset at SS, early launch or early capture  +100         +85        -85           0
clock OCV between branch and tree, or skew   -30          -30        -30           -80
left for wires, buffers and logic            760          745        705           750
===========================================  ===========  =========  ============  ============

The deskew read runs from each deskew RAM's ``rclk`` to the RD register, and the hold read from each
hold RAM's ``clk`` through the output mux to the output register. The verdict loop starts at the
verdict register, which drives the enables of the output register, the select of the 1,024-bit output
mux and the eight hold RAM enables in the cycle in which it is set (section Output slots and the
verdict). Its RAM branch is captured early by ``hold_ram_clk`` and has the least room. The clock OCV is
5% of the launch and capture clock paths beyond their common point, taken late on one side and early
on the other, about 30 ps between an offset branch and the main tree at SS. Within the main tree the
80 ps skew budget stands in for it. The derate of 5% also lengthens the data path itself, so the
underated delay of the last row must stay about 5% below it.

Hold binds at FF on the paths into the RAMs.

===========================================  ============  ============  =============
Item at FF (ps)                              deskew_rclk   deskew_wclk   hold_ram_clk
===========================================  ============  ============  =============
RAM input hold                               50            50            50
hold uncertainty                             8             8             8
offset at FF, early capture                  -60           -50           -50
clock OCV between branch and tree            18            18            18
needed from the register and its wire        16            26            26
===========================================  ============  ============  =============

A scan flop's clock to output at FF is about 40 ps, so the launching register covers each row alone.

Derivative frx-south
--------------------

Release 1.3 adds the level ``frx-south`` for a second die of the memory expander, whose x16 PHY lies
along the south die edge and whose ARB/MUX lies north of the block. Its function and netlist are
``frx-cr1``'s. Only the outline, the pins, the floorplan and the clock entry differ.

Outline of frx-south
~~~~~~~~~~~~~~~~~~~~

The core is sized as ``frx``'s, from the measured cell and RAM area of its own netlist (28,844 um2)
at a starting utilization of 47%, but wider than tall, so that the sixteen lanes line the long south
and north edges. For the aspect of 1.3 the height takes the whole rows that fit (100 rows of 2.16 um
pairs, 216.0 um), and the width the rest of the area, snapped up to 0.432 um. The outline was frozen
at the first full build (run R18), at 47.0%.

==========  =================  ==========  ===================================================
Outline     Size (um)          Area (um2)  Note
==========  =================  ==========  ===================================================
die         288.576 x 220.320  63,579
core        284.256 x 216.000  61,399      5,264 sites by 800 rows, 1.32:1
lane slice  17.766 x 216.000               16 vertical bands, lane 0 at the west
==========  =================  ==========  ===================================================

The data flow north, so the bands of ``frx`` become horizontal. RAM edges stay on the 2.16 um grid
and every RAM keeps a halo of 1.08 um, so the two RAM bands take 126.6 um of the 216 um and leave
89.4 um to the three cell bands.

=====================  ===================  ===========  ==============================================
Band, south to north   y (um)               Height (um)  Content
=====================  ===================  ===========  ==============================================
south band             2.160 to 24.840      22.68        ``rx_pclk`` input registers and lane crossbar
deskew row             25.920 to 53.920     28.0         one deskew RAM in each slice, pins east
datapath               55.000 to 109.080    54.08        CRC and FEC trees, placed freely
hold RAMs, even bank   110.160 to 156.960   46.8         group *G* in the column of slices 4\ *G* to
                                                         4\ *G* + 3, pins east
hold RAMs, odd bank    157.680 to 204.480   46.8         above the even bank of its group, pins east
output strip           205.560 to 218.160   12.6         output registers under the ``arb_data`` pins
=====================  ===================  ===========  ==============================================

Lane *L*'s deskew RAM stands at the west side of slice *L* (x = 2.160 for lane 0 to 268.704 for lane
15, snapped to 0.432 um) and faces a channel of about 9.4 um inside the slice, which holds its write and
RD registers. The channels open to the south band and the datapath band at their ends. Each group's
two hold RAMs stand in a column of 71.064 um at x = 11.232, 82.080, 153.360 and 224.208 um and face one
channel of 20 um to their east, which leaves about 17.8 um of the column to logic.

Pin keep-outs, halos and the soft blockage at the channel mouths follow ``frx``'s rules. The only gap
between stacked RAMs of one kind is the 0.72 um between each group's two hold RAMs, and its blockage
runs across all four stacks and their pin keep-outs.

Pins of frx-south
~~~~~~~~~~~~~~~~~

APB and scan take ``frx``'s places turned a quarter turn counter-clockwise. The PIPE and ARB/MUX pins
are mirrored against a pure turn, so that lane 0 is at the west end of both long edges. Spans are
fractions of the core edge, from the west or from the south.

=====  ===============  ===========================================================================
Edge   Span             Pins, in order
=====  ===============  ===========================================================================
south  0 to 0.485       lanes 0 to 7, each lane's 64 ``pipe_rx_data`` bits followed by its
                        ``pipe_rx_valid``
south  0.485 to 0.515   clock entry, from the west, in ``frx``'s order
south  0.515 to 1       lanes 8 to 15, as lanes 0 to 7
north  0 to 1           ``arb_data`` bytes 16\ *k* + *L* (*k* = 0 to 7) above slice *L*, and between
                        slices 7 and 8 ``arb_valid``, ``arb_half``, ``arb_kill``, ``arb_seq``,
                        ``nak_valid``, ``nak_selective``, ``nak_seq``
west   0.25 to 0.48     APB, in ``frx``'s order
east   0.05 to 0.95     ``scan_in`` and ``scan_out`` of each chain in chain order from the south, with
                        ``scan_en`` between chains 7 and 8
=====  ===============  ===========================================================================

South and north pins are on M5, each on the free track nearest its even spacing that keeps one track
pitch (48 nm) clear of the M5 straps. With the straps every 2.7 um the edge offers about 17 such
tracks a micrometre against about 3.7 pins a micrometre. West and east pins are on M4, where the grid
has no straps.

Grid, clocks and scan of frx-south
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is ``frx``'s (section Power grid), with M5 straps at 2.7 um. The long buses now run
north on M3, M5 and M7, where M5 and M7 also carry straps. These vertical layers offer about 56 tracks
a micrometre against about 57 on ``frx``'s horizontal bus layers, so the grid is kept as it is. A wider
M5 pitch would save tracks but raise the rail drop with the square of the distance between via stacks.

Every clock enters at the middle of the south edge, between lanes 7 and 8, and the test clock muxes and
port buffers are fixed there as on ``frx``. The clock script builds the trees and the three scheduled
offsets with ``frx``'s table and sizes them again at FF for the new distances. The trunk to the die
centre is about 110 um and the ``deskew_rclk`` branch to the deskew row about 191 um. The ``apb_clk``
tree runs about 215 um to the APB registers by the west edge and comes out earlier once routed than the
placement estimate says, so the clock script balances it 20 ps later than the latest tree at FF. In
shift, where ``scan_clk`` drives all three trees, the skew would otherwise pass 80 ps. *Clock offsets of
frx-south* gives the measured offsets and the slack on both sides of each.

The 48 spare groups stand over the same control regions. The 16 scan chains are cut in horizontal
strips, each running west along one half of its strip and back east along the other, so that both ends
lie near the east edge, and they are numbered from the south like their ports.
