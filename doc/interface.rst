Kenmare-FRX interface
=====================

This is what you see at the ports and registers of ``frx``. The behaviour behind them is in
*Kenmare-FRX receive path*. Every output is driven straight from a flip-flop.

Ports
-----

==================  ===  =====  ========  =====  ======================================================
Port                Dir  Width  Clock     Edge   Meaning
==================  ===  =====  ========  =====  ======================================================
rx_pclk             in   1                west   PHY receive clock, 1.0 ns
rx_rst_n            in   1      async     west   reset of the ``rx_pclk`` domain, active low
pipe_rx_data        in   1024   rx_pclk   west   physical lane *P* in bits 64\ *P* + 63 to 64\ *P*
pipe_rx_valid       in   16     rx_pclk   west   bit *P*: lane *P* carries a word in this cycle
core_clk            in   1                west   core clock, 1.0 ns
core_rst_n          in   1      async     west   reset of the ``core_clk`` domain, active low
arb_valid           out  1      core_clk  east   an item is on the port
arb_half            out  1      core_clk  east   0 even half, 1 odd half
arb_kill            out  1      core_clk  east   the item is a kill
arb_seq             out  10     core_clk  east   sequence number of the item's flit
arb_data            out  1024   core_clk  east   half byte *n* in bits 8\ *n* + 7 to 8\ *n*
nak_valid           out  1      core_clk  east   a NAK is on the port
nak_seq             out  10     core_clk  east   sequence number named by the NAK
nak_selective       out  1      core_clk  east   1 selective, 0 go-back
apb_clk             in   1                west   register clock, 10 ns
apb_rst_n           in   1      async     west   reset of the ``apb_clk`` domain, active low
apb_psel            in   1      apb_clk   north  APB select
apb_penable         in   1      apb_clk   north  APB enable
apb_pwrite          in   1      apb_clk   north  APB write
apb_paddr           in   12     apb_clk   north  byte address, bits 1 to 0 ignored
apb_pwdata          in   32     apb_clk   north  write data
apb_prdata          out  32     apb_clk   north  read data, valid with ``apb_pready``
apb_pready          out  1      apb_clk   north  transfer complete
apb_pslverr         out  1      apb_clk   north  transfer failed, valid with ``apb_pready``
scan_clk            in   1                west   scan shift clock, 10 ns, mode shift only
test_mode           in   1      static    west   1 selects ``scan_clk`` for every domain
scan_en             in   1      scan_clk  south  scan shift enable
scan_in             in   16     scan_clk  south  scan chain inputs
scan_out            out  16     scan_clk  south  scan chain outputs
==================  ===  =====  ========  =====  ======================================================

The clocks, the three resets and ``test_mode`` enter side by side at the middle of the west edge,
between the pins of lanes 7 and 8, on wider spacing than the PIPE pins. Their order is in
*Kenmare-FRX receive path*, section Pins.

Port timing counts from the mean clock arrival at the block's registers. The PIPE inputs arrive
400 ps after ``rx_pclk``. The ARB/MUX outputs must be stable 450 ps and the NAK outputs 500 ps
before the next ``core_clk`` edge outside the block. The APB inputs and outputs have 4 ns each, as
do the scan ports in mode shift. Inputs are driven by a BUFx4 and every output sees 5 fF.

From the first ``core_clk`` edge after ``core_rst_n`` is asserted, ``arb_valid`` and ``nak_valid``
are 0. At that edge ``arb_data`` may take the half that was due.

PIPE receive
------------

A lane with ``pipe_rx_valid`` 1 delivers one 64-bit word. A lane with ``pipe_rx_valid`` 0 delivers
nothing in that cycle, and its word is ignored. The flit bytes, SKP ordered sets and schedule are in
*Kenmare-FRX receive path*, section Lanes, SKP ordered sets and deskew. The lanes may be skewed
against each other by up to 15 words. The link must send a SKP ordered set every SKP_INTERVAL flits,
and a flit word every cycle between sets is enough for full throughput. While ``rx_rst_n`` is
asserted, or ``core_rst_n`` is seen asserted, every word is ignored.

ARB/MUX port
------------

Each cycle with ``arb_valid`` 1 carries one item.

==========  ========  ========  =========================  ===================================================
Item        arb_half  arb_kill  arb_data                   Meaning
==========  ========  ========  =========================  ===================================================
even half   0         0         the even half              first half of flit ``arb_seq``
odd half    1         0         the odd half               second half; the flit is complete
kill        0         1         zero                       discard the outstanding even half of ``arb_seq``
==========  ========  ========  =========================  ===================================================

The ARB/MUX may use an even half as soon as it arrives. A flit is complete when its odd half
arrives. A kill poisons the outstanding even half with the same sequence number, and that flit is
delivered again later, even half first. The block guarantees the following.

* Complete flits arrive in strict sequence order, each once, with no gap.
* Every odd half and every kill follows an outstanding even half of the same sequence number.
* At most three even halves are outstanding at once (two with two FEC stages).
* A kill and data never share a cycle, because a kill is an item of its own.
* In DIRECT, an even half leaves in c5 of its deskew read and its odd half or kill exactly three cycles
  later, in c8, with the build's two FEC stages. Released even halves all leave in cycles of one parity,
  and verdict slots in the other.
* Halves read from the hold buffer arrive as an even half and its odd half in consecutive cycles.

In a cycle with ``arb_valid`` 0, ``arb_data`` either keeps its value or is zero, so no half that is
held back ever shows on the port. The one exception is the core reset's first edge, given under Ports.

NAK port
--------

Each cycle with ``nak_valid`` 1 carries one NAK. A selective NAK (``nak_selective`` 1) asks for the
one flit ``nak_seq`` again. A go-back NAK (``nak_selective`` 0) asks for every flit from ``nak_seq``
on, in order. The transmitter answers a selective NAK by resending that flit alone, with its replay
flag set, between new flits. It answers a go-back NAK by resending from ``nak_seq`` on and then
continuing with new flits. A NAK may name the sequence number that follows the last one sent, when
an unreadable flit arrived in DIRECT. The transmitter then sends that flit normally.

When no other NAK waits, the selective NAK that a verdict calls for is on the port three cycles after
that flit's verdict slot, in c11 of its deskew read with two FEC stages. The delay of a go-back NAK is
free.

A NAK can repeat. The same row is NAKed again when its replay arrives unreadable and after each
timeout of NAK_TIMEOUT ``core_clk`` cycles. While the block drops flits, its go-back NAK for X is sent
again after each timeout while row X mod 64 is free. A flit whose header is untrusted, because neither
CRC of its even half passed, repeats a NAK too. While a row is RESERVED, the selective NAK of the
oldest reserved row is sent again. With none reserved while dropping, the go-back NAK for X is sent
again if row X mod 64 is free. Otherwise nothing is sent, and the read of row D then frees row X and
sends the go-back NAK. A NAK that falls due again two or more cycles before it is on the port is sent
once, and one that falls due again later is sent again. With NAK_TIMEOUT 0 the timer is off, so no NAK
is repeated for want of an answer, and only an unreadable replay or an untrusted flit repeats one. You
can then leave the retry to the replay timer of the transmit link layer.

The transmitter must never send a flit 512 or more past the oldest flit not yet delivered, so keep
at most 511 flits unacknowledged. Such a flit is discarded as an old duplicate with no NAK, and a
realignment in traffic loses up to SKP_INTERVAL flits, so a larger window leaves the recovery to the
transmitter's replay timer.

APB port
--------

The port is an APB slave with wait states. Registers in ``apb_clk`` complete in the access phase.
Registers in ``core_clk`` are reached by a handshake and take about ten ``apb_clk`` cycles, with
``apb_pready`` 0 meanwhile. ``apb_pslverr`` is 1 for an unmapped address, and for an access to a
``core_clk`` register while ``core_rst_n`` is seen asserted. Such an access has no effect. While
``apb_rst_n`` is asserted, ``apb_pready`` is 0 and no transfer is taken.

Registers
~~~~~~~~~

=======  =================  ======  ========  ===========  ========================================================
Address  Name               Access  Clock     Reset        Fields
=======  =================  ======  ========  ===========  ========================================================
0x000    ID                 RO      apb_clk   0x4652_5801  block identifier
0x004    CTRL               RW      apb_clk   0            [0] REVERSE lane reversal; [1] REALIGN, write 1 to realign,
                                                           reads 0
0x008    LANE_MAP_LO        RW      apb_clk   0x7654_3210  physical lane of logical lanes 0 to 7, four bits each,
                                                           lane *L* in bits 4\ *L* + 3 to 4\ *L*
0x00C    LANE_MAP_HI        RW      apb_clk   0xFEDC_BA98  logical lanes 8 to 15
0x010    SKP_INTERVAL       RW      apb_clk   256          [11:0] flits between SKP ordered sets; below 16 stores 16
0x014    NAK_TIMEOUT        RW      apb_clk   2048         [15:0] ``core_clk`` cycles before an unanswered NAK
                                                           repeats; 0 turns the timer off (CR1, release 1.2.1).
                                                           The same NAK is never sent in two consecutive
                                                           cycles, so 1 acts as 2.
0x018    STATUS             RO      core_clk  0            [0] ALIGNED, [1] QUEUED, [2] DROPPING, [14:8] hold-buffer
                                                           rows valid or reserved
0x020    RAW_CRC_FAIL       RW0     core_clk  0            even halves whose raw CRC failed
0x024    FEC_CORRECTED      RW0     core_clk  0            flits with at least one corrected byte
0x028    FEC_UNCORRECTABLE  RW0     core_clk  0            flits that FEC could not correct
0x02C    POST_CRC_FAIL      RW0     core_clk  0            flits whose post-FEC CRC failed in a checked half
0x030    KILLS              RW0     core_clk  0            kill items sent
0x034    NAKS               RW0     core_clk  0            NAKs sent
0x038    DROPPED            RW0     core_clk  0            flits discarded: duplicate, old, unreadable or not fitting
0x03C    REALIGNS           RW0     core_clk  0            deskew flushes
=======  =================  ======  ========  ===========  ========================================================

RW0 registers are cleared by any write. Counters stop at 0xFFFF_FFFF. Unused bits read 0.

A write to CTRL, LANE_MAP_LO, LANE_MAP_HI, SKP_INTERVAL or NAK_TIMEOUT completes at once. The block
then carries the whole configuration to ``core_clk``. A second configuration write waits, with
``apb_pready`` 0, while the first is still being carried. While ``core_rst_n`` is seen asserted,
configuration writes complete at once and are carried when the core leaves reset. A change of the lane map, REVERSE or
SKP_INTERVAL, or a write of 1 to REALIGN, starts a realignment, and the new map and interval apply
from it. NAK_TIMEOUT applies as soon as the handshake has carried it to ``core_clk``, also to the NAKs
already sent. A write of 0 stops their repeats, and a write of N while the timer is off repeats them
within N ``core_clk`` cycles. The configuration is carried again after a reset of either domain, so
after ``core_rst_n`` or ``apb_rst_n`` alone the timer follows the register once the handshake has
run.

Turn the timer off only where the transmitter's replay timer runs from its oldest unacknowledged
flit and is not restarted by the replays that go-back NAKs call for. With the timer off, a lost
selective NAK is repaired only by that timer, and under full load a go-back NAK per round trip would
otherwise keep a hole in the hold buffer from being replayed.

From release 1.2.1 (CR1), a write of 0 to NAK_TIMEOUT stores 0 and reads back 0. Release 1.2 and
earlier store 1 for a write of 0, the shortest timeout.

Where requests meet
-------------------

===================================================  ==============================================================
Case                                                 Outcome
===================================================  ==============================================================
A replay and a new flit for one row                  Rows are indexed by sequence number mod 64, and a flit 64 or
                                                     more past D does not fit, so only one sequence number owns a
                                                     row. The later of two copies of one sequence number is a
                                                     duplicate and is discarded.
A read and a write of one hold-buffer bank           Never happens: each bank is written in cycles of one parity and
                                                     read in the others.
A hold-buffer read and a verdict slot on the port    Never happens: the read side starts only after the last pending
                                                     kill slot, and withheld flits have empty verdict slots.
An APB read of a counter that is counting            The value is sampled in one ``core_clk`` cycle of the handshake.
An APB clear and a count in the same cycle           The counter reads 1 afterwards, so no event is lost.
A lane-map write during traffic                      The write starts a realignment. Flits in the FIFOs are lost and
                                                     are NAKed when the next flit shows the gap.
A kill and data in one cycle                         Never happens: a kill is an item of its own with zero data.
A go-back NAK and a selective NAK due together       The go-back NAK goes first, the selective NAK in a later cycle.
A withheld flit's verdict and a hold-buffer read of  The read goes first, and the verdict is judged against D after
row D in one cycle                                   it.
Two resets released in different cycles              Each side waits for the other through the flush handshake, so
                                                     the order is free.
===================================================  ==============================================================
