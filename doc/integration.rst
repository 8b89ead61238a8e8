Integration notes
=================

``frx`` is handed to the controller's top level as one hardened block. This page tells you what the
top level must provide and what it receives. The ports and registers are specified in
*Kenmare-FRX interface*.

Views
-----

``make signoff`` builds every view from a clean checkout into ``build/``.

===========================  ====================================  ==========================================
View                         File                                  Notes
===========================  ====================================  ==========================================
routed database              ``build/flow/6_final.odb``, ``.def``  the block as routed, fill included
GDS                          ``build/flow/6_final.gds``            merged with the kit's cells; the RAMs stay
                                                                   abstract
netlist                      ``build/flow/6_final.v``              structural, without tap and fill cells
parasitics                   ``build/flow/6_final.spef``           extracted from the routed database
constraints, mode func       ``constraints/frx_func.sdc``          ps and fF
constraints, mode shift      ``constraints/frx_shift.sdc``         ps and fF
scheduled clock offsets      *Kenmare-FRX clock offsets*           written from the routed database
===========================  ====================================  ==========================================

Pins
----

The PIPE pins enter the west edge in lane order from the south, each lane's 64 data bits beside its
valid bit, with ``rx_pclk`` and ``rx_rst_n`` between lanes 7 and 8. The ARB/MUX and NAK pins leave the
east edge. ``arb_data`` follows the lane slices: the eight bytes 16\ *k* + *L* of a half (*k* = 0 to 7)
leave beside lane slice *L*, so byte order on the pins is lane order, not ascending byte number. Route
the ARB/MUX bus with that order in mind. The control outputs and ``nak_*`` sit between slices 7 and 8.
APB, ``core_clk``, ``core_rst_n``, ``apb_clk`` and ``apb_rst_n`` are on the north edge, and the scan
ports, ``scan_clk`` and ``test_mode`` on the south edge. Every signal pin is on M4 (east and west) or
M5 (north and south), and signals stay on M1 to M7. Power pins are on the M9 straps.

Clocks and modes
----------------

Each functional clock passes a test clock mux inside the block, so the top level supplies the three
functional clocks and ``scan_clk`` as they are. The constraints rely on two conditions at the top level.

* Outside test mode, ``scan_clk`` and ``scan_in`` are held low, and ``test_mode`` is 0.
* In mode shift, ``test_mode`` and ``scan_en`` are 1 and the functional clocks are stopped or ignored.
  The block's clock muxes select ``scan_clk`` and hold every synchronized reset inactive.

The port budgets count from the mean clock arrival at the block's registers, which the top level's own
clock tree must match. Input budgets are 400 ps on ``pipe_rx_*`` and 4 ns on APB; output budgets are
450 ps on ``arb_*``, 500 ps on ``nak_*`` and 4 ns on APB. In mode shift every port has 4 ns.

Resets
------

The three resets are asynchronous and active low. Hold ``rx_rst_n`` and ``core_rst_n`` for at least
20 ns and ``apb_rst_n`` for at least 50 ns. They may be released in any order. After the core leaves reset
it expects sequence number 0 and aligns the lanes at the next SKP ordered sets, so the link must be
retrained with the block, or the first flits are recovered by NAK.

Software
--------

Program SKP_INTERVAL to the link's SKP schedule before traffic starts, or let the reset value of 256
flits stand. The lane map and reversal take effect through a realignment, which the write starts, so
write them before the link trains. NAK_TIMEOUT should exceed the link's replay round trip in
``core_clk`` cycles. The error counters can be read at any time and are cleared by a write.

Scan
----

The block has 16 scan chains, one per ``scan_in``/``scan_out`` pair: eleven in ``core_clk``, four in
``rx_pclk`` and one in ``apb_clk``, none mixing domains. Each link joins a flop's inverted output to the
next scan input, so a chain of odd length inverts. ``build/flow/scan_chains.tsv`` lists every chain's
flops in shift order. The RAMs and the reset synchronizers are outside the chains.

Power
-----

The block draws from one supply pair, VDD and VSS, over its M9 straps. The static drop inside the block
is held to 2% of the supply with 4 mW for each hold-buffer RAM and 1.5 mW for each deskew RAM. That
limit is the block's share. The top level's grid adds its own drop.
