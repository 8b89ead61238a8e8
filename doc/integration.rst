Integration notes
=================

``frx`` is handed to the controller's top level as one hardened block. This page tells you what the
top level must provide and what it receives. The ports and registers are specified in
*Kenmare-FRX interface*.

Pins
----

The block's pins sit on all four edges, in the order of the lane slices where they carry lane data.
Every signal pin is on M4 (west and east) or M5 (north and south), and signals stay on M1 to M7. Power
pins are on the M9 straps.

=============  ==============================================================================
Edge           Pins
=============  ==============================================================================
west, south    PIPE lanes 0 to 7 from the south, each lane's 64 data bits beside its valid bit
west, middle   clock entry between lanes 7 and 8: ``core_clk``, ``rx_pclk``, ``apb_clk``,
               ``scan_clk``, ``test_mode`` and the resets ``core_rst_n``, ``rx_rst_n``, ``apb_rst_n``
west, north    PIPE lanes 8 to 15
east           ``arb_data`` beside the lane slices, the other ``arb_*`` pins and ``nak_*`` between
               slices 7 and 8
north          APB data and control, west of the middle
south          ``scan_in`` and ``scan_out`` in chain order from the west, ``scan_en`` in the middle
=============  ==============================================================================

If you placed an earlier release of the block, note that ``core_clk`` and ``apb_clk``, with
``core_rst_n`` and ``apb_rst_n``, now enter mid-way along the west edge rather than at the middle of the
north edge. ``scan_clk`` and ``test_mode`` moved there from the south edge. The entry's pins stand
farther apart than the PIPE pins, and their order is in *Kenmare-FRX receive path*, section Pins.

``arb_data`` follows the lane slices. The eight bytes 16\ *k* + *L* of a half (*k* = 0 to 7) leave beside
lane slice *L*, so byte order on the pins is lane order, not ascending byte number. Route the ARB/MUX
bus with that order in mind.

Pins of frx-south
-----------------

``frx-south`` is the same block for a die whose x16 PHY lies along the south edge and whose ARB/MUX lies
to the north. Its ports, modes and budgets are those of ``frx``. Only the outline and the pin edges
differ. APB and scan keep their places on ``frx`` turned a quarter turn counter-clockwise, but the
PIPE and ARB/MUX pins are mirrored against a pure turn, so lanes are numbered from the west on both long
edges. Signal pins are on M5 on the south and north edges, on tracks clear of the M5 power straps, and
on M4 on the west and east edges.

=============  ==============================================================================
Edge           Pins
=============  ==============================================================================
south, west    PIPE lanes 0 to 7 from the west, each lane's 64 data bits followed by its valid bit
south, middle  clock entry between lanes 7 and 8, from the west: ``apb_rst_n``, ``core_rst_n``,
               ``rx_rst_n``, ``test_mode``, ``rx_pclk``, ``core_clk``, ``scan_clk``, ``apb_clk``
south, east    PIPE lanes 8 to 15
north          ``arb_data`` bytes 16\ *k* + *L* above lane slice *L*, from the west, and between
               slices 7 and 8 ``arb_valid``, ``arb_half``, ``arb_kill``, ``arb_seq``,
               ``nak_valid``, ``nak_selective``, ``nak_seq``
west           APB data and control, south of the middle
east           ``scan_in`` and ``scan_out`` in chain order from the south, ``scan_en`` between
               chains 7 and 8
=============  ==============================================================================

Lane 0 of the PHY must meet the west end of the south edge. A PHY that numbers its lanes the other way
round is served by REVERSE in the CTRL register (*Kenmare-FRX interface*, section Registers), not by
crossing the lanes over at the top level.

Clocks and modes
----------------

Each functional clock passes a test clock mux inside the block, so the top level supplies the three
functional clocks and ``scan_clk`` as they are. The block has two modes, and its constraints hold only
under the conditions of the table.

=====  ===========  =========  ===================================  ==========================================
Mode   test_mode    scan_en    Clocks                               The top level holds
=====  ===========  =========  ===================================  ==========================================
func   0            0          ``core_clk``, ``rx_pclk``,           ``scan_clk`` and ``scan_in`` low
                               ``apb_clk``
shift  1            1          ``scan_clk`` only                    ``core_clk``, ``rx_pclk`` and ``apb_clk``
                                                                    low or stopped
=====  ===========  =========  ===================================  ==========================================

In mode shift the clock muxes select ``scan_clk`` for every domain and ``test_mode`` holds every
synchronized reset inactive. Every port then has 4 ns.

The port budgets count from the mean clock arrival at the block's registers, which the top level's own
clock tree must match. Input budgets are 400 ps on ``pipe_rx_*`` and 4 ns on APB. Output budgets are
450 ps on ``arb_*``, 500 ps on ``nak_*`` and 4 ns on APB.

Clock offsets
~~~~~~~~~~~~~

The deskew and hold-buffer RAMs are clocked early from branches of their own. *Clock offsets* records
each offset as built and the slack on both sides of it. It is generated from the routed database by the
offset record script of ``make signoff``, in mode func, and must not be edited by hand. ``frx-cr1`` and
``frx-south`` have their own records, *Clock offsets of frx-cr1* and *Clock offsets of frx-south*.
Their RAM figures are estimates, because the RAMs have typical-only timing views. The offsets act only
on paths inside the block, so the port budgets do not depend on them.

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
next scan input, so a chain of odd length inverts. The chains are stitched by place after the first
placement, then ordered again once the clock trees stand, so that each chain runs through the flops of
one clock leaf after another. Each chain keeps its flops, its first flop and its last flop.
``build/flow/scan_chains.tsv`` lists every chain's flops in shift order as routed. The RAMs and the
reset synchronizers are outside the chains.

Power
-----

The block draws from one supply pair, VDD and VSS, over its M9 straps. Its grid holds the static drop
inside the block to 2% of the supply on each rail (*Kenmare-FRX receive path*, section Power grid).
Sign-off measured 1.45% on VDD and 1.35% on VSS at 248 mW (run SO1).

That 2% is the block's share of the chip's budget. The drops of the levels add, so the drop of the
top level's grid, bumps and package, from the supply to the block's M9 pins, must fit in what the
chip's budget leaves after the block's 2%.

Hand-off views
--------------

``make views`` writes the views of the routed build into ``build/views/``, one corner a session, so that
the fast views never carry the slow corner's delays. Each view is then read back by OpenROAD and OpenSTA,
and the target fails on a view that is missing or does not read cleanly. Every view, the offset record
included, must come from the same build.

=================================  ========================================  ==================================================
View                               File in ``build/views/``                  Content and read-back
=================================  ========================================  ==================================================
routed database and DEF            ``frx.odb``, ``frx.def``                  the block as routed, fill included; checked for
                                                                             presence, die area taken from the DEF
merged GDS                         ``frx.gds``                               merged with the kit's cells, the RAMs stay
                                                                             abstract; checked for presence
extracted netlist                  ``frx.v``                                 structural, without taps and fill; read and linked
parasitics                         ``frx_ss.spef``, ``frx_ff.spef``          one per corner from the platform's single
                                                                             extraction model, so both hold the same values;
                                                                             read on the netlist
LEF abstract                       ``frx.lef``                               outline, every signal pin on M4 or M5 at its edge,
                                                                             obstructions cleared off the pins, VDD and VSS on
                                                                             the M9 straps; read, pins compared with the
                                                                             netlist, and routed to in a top-level trial
timing model, mode func            ``frx_ss.lib``, ``frx_ff.lib``            written from constraints without a driving cell;
                                                                             read and linked in a wrapper, arcs counted
constraints                        ``frx_func_ss.sdc``, ``frx_func_ff.sdc``  standalone, every value a number, ps and fF; read
                                   ``frx_shift_ss.sdc``,                     on the netlist and parasitics and timed
                                   ``frx_shift_ff.sdc``
offset record                      ``doc/clock_offsets.rst``                 *Clock offsets*, generated from the same database
=================================  ========================================  ==================================================

From release 1.2, the abstract, both timing models and the four constraint files of each release are
also committed as generated files, under ``views/frx/`` and ``views/frx-cr1/`` for release 1.2.2 and
``views/frx-south/`` for ``frx-south`` (``make cr1-views`` and ``make south-views``, into
``build/cr1/views/`` and ``build/south/views/``). The views of releases 1.2 and 1.2.1 are in the same
folders at their commits. ``make views`` writes the same files, with the generator line that names
``flow/views.tcl``, and sign-off's rebuilt check compares each committed file with the one just built.
Take the views of the release that you integrate from its folder, and the database, GDS, netlist and
parasitics from a build of that release's commit.

The abstract's obstructions follow the block's metal exactly within 1 um of each edge and are grown
and merged further in. Each signal pin is cut out with its layer's minimum spacing on either side and
one track pitch ahead of its inner end, so the last 0.05 um of the pin's own wire inside the block is
left bare. Approach each pin from outside the block, on its own layer. The routing trial places the
block in a top with an 8.64 um margin, wires 16 pins of every edge (first, last, the densest run of six
and pins between) to the die edge and routes them with OpenROAD's router. It fails on any pin without
an access point or any violation left. It must also fail on a copy of the opened abstract with an
obstruction over every signal pin, a planted fault. The abstract as first written covered ``frx``'s
pins with its merged obstructions but left ``frx-south``'s reachable, so it no longer serves as the
fault.

The port budgets of the working constraints count from the mean clock arrival at the registers, which a
helper of the sign-off installation computes. The standalone files carry that as a ``-reference_pin`` on
a register near the mean arrival of each corner, so each corner has its own file. OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, so in mode shift the views step moves
that reference to the register outside the clock gates whose arrival lies nearest, and the read-back
fails on a reference register without a rising edge. For the same reason OpenSTA times no shift path
that starts or ends at a register below a clock gate. On R5 the standalone shift files time 1201
endpoints from the inputs and 65 of the 1099 outputs, so take the remaining shift outputs from the
block's own sign-off. The timing model leaves out the exceptions with ``-to`` on ``scan_out``, so it is
tighter there than the block.
