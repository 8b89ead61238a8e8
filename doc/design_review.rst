Design review
=============

The plan was reviewed twice against the requirements before design work, by working concrete cases
through it. The protocol models then checked the release, verdict and hold-buffer rules, and the clock
entry was reviewed again when it moved. Each row gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Testbench runs are named by their
``+test`` plusarg.

First review
------------

====  =====================================================  ========  ==================================================  ==========================================
Row   Failing case                                           Severity  Fix                                                 Covered by
====  =====================================================  ========  ==================================================  ==========================================
R1    A raw CRC failure stays DIRECT. Flit 0 is read back    serious   A raw CRC failure makes the block QUEUED at c3 and  ``kills``, ``errors``; the ARB/MUX model
      at cycle 11, the verdict slot that must carry flit                withholds every later even half. The read side      checks one item a cycle and the kill for
      1's kill.                                                         starts after the last pending kill slot.            every released even half.
R2    The buffer empties while withheld flits are still in   serious   A withheld bit travels with each flit, every        ``gaps``, ``recover``
      flight. A flit reaching its verdict in DIRECT loses               withheld flit is written at its verdict, and
      its even half or leaves after a later flit.                       DIRECT waits for no withheld flit in flight.
R3    With two FEC stages the verdict falls in an even       serious   The bank phases follow the parity of the verdict    RTL assertion in ``frx_hold_buffer``, on
      cycle, so an even-bank write meets its read.                      cycle.                                              in every run at the build's two stages;
                                                                                                                            the pipeline model at 2, 3 and 4 stages.
R4    Padding the odd half with six leading zero bytes       minor     Both CRC trees take the whole half at its own byte  ``tests/unit/run.sh`` against the
      moves 928 bits across six lane slices.                            positions, with the odd half's FEC bytes forced    reference model's vectors.
                                                                        to zero.
R5    The replay of a NAKed flit arrives unreadable, and     serious   A header is trusted only after a CRC pass, an       ``replay``; the link protocol model.
      no later NAK names it. Duplicates overwrite rows.                 unreadable flit repeats the oldest reserved NAK,
                                                                        a timeout repeats NAKs, and flits are classified
                                                                        by distance from D.
R6    Lane alignment is set once and never checked.          serious   Every lane reports its count at every SKP ordered   ``align``
                                                                        set; a mismatch, a schedule error or an overflow
                                                                        flushes and realigns.
R7    A reset of one domain alone leaves the deskew          serious   Either reset clears both pointers of every FIFO     ``resets``
      pointers inconsistent.                                            through its own synchronizer and re-arms
                                                                        alignment.
R8    With ``rx_pclk`` slow, the odd word of a flit is not   serious   An even half is read only in an even cycle in       ``ppm``, ``mixed``
      there in the cycle after the even read.                           which every lane shows both words.
R9    Scheduled offsets push insertion delay past 350 ps,    serious   Early groups hang on their own branches near the    The clock script on run R1 (344.4 ps
      and buffer offsets shrink at FF.                                  root, and offsets are sized at FF.                  latest at SS) and the offset record.
R10   The cell count and area were under-budgeted.           serious   Count by unit after the first synthesis, then size  Run S1 and its record.
                                                                        the die from the measured count.
====  =====================================================  ========  ==================================================  ==========================================

Second review
-------------

====  =====================================================  ========  ==================================================  ==========================================
Row   Failing case                                           Severity  Fix                                                 Covered by
====  =====================================================  ========  ==================================================  ==========================================
S1    Good flits killed behind a bad verdict are neither     serious   A released flit killed behind a bad verdict is      ``kills``, ``errors``
      stored nor NAKed, so the read side skips them or                  stored when its own verdict is good, and reserved
      waits forever.                                                    with a NAK when it is bad.
S2    DIRECT releases a flit without checking its sequence   serious   The release needs the header sequence number to     ``align`` (flits lost in a flush),
      number, so flits lost in a flush are never NAKed and              equal H; otherwise the flit is withheld and         ``replay`` (duplicate in DIRECT)
      a late duplicate leaves again.                                    classified by distance.
S3    A second lost flit in QUEUED is never reserved, so     serious   A trusted flit that skips numbers reserves and      ``replay``, ``errors``
      the read side skips it or the link hangs.                         NAKs every skipped row; the timeout covers every
                                                                        reserved row.
S4    Overflow recovery drops the flit it waits for, and     serious   The first dropped number X is kept until accepted,  ``replay`` (full hold buffer)
      a second go-back NAK restarts it.                                 older flits that fit are accepted, the go-back
                                                                        NAK for X repeats once its row is free.
S5    Under sustained traffic one error ends the five-cycle  serious   In QUEUED with nothing awaited, the block pauses    ``recover``
      latency for good.                                                 deskew reads until the buffer empties.
S6    Payload that matches a SKP ordered set is dropped on   serious   After alignment a SKP ordered set is accepted only  ``skp_payload``
      one lane, and the replay fails the same way.                      where the schedule puts one.
====  =====================================================  ========  ==================================================  ==========================================

Protocol models
---------------

The link and pipeline models found three rules of the specification to correct, and the specification
carries the corrections. The release of a flit killed behind a bad verdict and the release check of
the header sequence number against H were already rows S1 and S2, and the link model holds both
rules. Rows M2 and M3 sharpen the fixes of rows S4 and S5.

====  =====================================================  ========  ==================================================  ==========================================
Row   Failing case                                           Severity  Fix                                                 Covered by
====  =====================================================  ========  ==================================================  ==========================================
M1    An unreadable flit arrives while every row of the      serious   With H - D at 64 the unreadable flit is taken as    the link protocol model; ``replay``
      window is VALID. Reserving row H with a NAK then                 flit H, which does not fit, and dropping starts     (unreadable copy behind a full window)
      takes row D, which still holds an undelivered flit.              with X = H.
M2    While dropping, the rule discarded every flit at or    serious   Only flits after X are discarded. Flit X is stored  the link protocol model; ``replay`` (full
      after X, so the go-back replay of X itself could not             and ends the dropping, and a go-back NAK still due  hold buffer, also with a short transmit
      end the dropping. A go-back NAK still due when X                 at that moment is not sent.                         window)
      arrived would have asked for it again.
M3    The drain pause held while every lane had fewer than   serious   A pause starts only when at most one flit waits in  the pipeline model at 2, 3 and 4 FEC
      40 unread words and lasted about six flit slots.                 the deskew FIFOs and holds until the block is       stages; ``recover``
      Restarting at every SKP gap, it was too short to                 DIRECT or a lane reaches 40 words. After a pause
      empty the pipeline, and the block stayed QUEUED under            that ends at 40 words, the next waits until the
      sustained traffic.                                               FIFOs are back at one flit.
====  =====================================================  ========  ==================================================  ==========================================

Clock entry
-----------

Row C1 is the fault that moved the clock entry after run R2. The new entry was reviewed by working ten
cases from the plan and the measured figures: the ``core_clk`` trunk and its farthest sink, ``scan_clk``
in shift, the three offset branches, the ``apb_clk`` balance, hold between the domains in shift, the
port budgets and the raw resets. The review found no serious fault. It expects ``core_clk`` at about
317 to 327 ps and ``scan_clk`` in shift at about 320 to 330 ps of insertion at SS, and the deskew
read-clock branch, now shorter, to need four to eight delay buffers behind its tap. Rows C2 to C4 are
its minor points.

====  =====================================================  ========  ==================================================  ==========================================
Row   Failing case                                           Severity  Fix                                                 Covered by
====  =====================================================  ========  ==================================================  ==========================================
C1    The clock stage moved the three test muxes to three    serious   Every clock, ``test_mode`` and the raw resets       R5's clock report (*Clock entry and
      ports on two edges (``core_clk`` and ``apb_clk``                 enter side by side mid-west, at the boundary of     insertion delay*); sign-off's slew items,
      north, ``rx_pclk`` west), while ``scan_clk`` and                 lane slices 7 and 8. The three test muxes and the   SO2a and SO3
      ``test_mode`` entered mid-south. ``scan_clk`` needed             select inverter are placed there and fixed in   
      six buffers to reach the muxes, 529.1 ps of insertion            the floorplan stage.
      in shift at SS against 350 ps (R2), and the
      ``test_mode`` select net spanned the die, five pins
      at up to 330.5 ps of slew against 320 ps (SO1b).
C2    ``test_mode`` also drives the reset override gates,    minor     Read that net's slew in the first placed report of  sign-off's slew items, SO2a and SO3; the
      which stand with their domains. One of the five slew             the new build. Move the override gates to the       placed report was not read for this net
      misses of SO1b, pin ``_095844_/A``, was such a pin.              entry only if buffering fails.
C3    The integration notes, the interface document and the  minor     All three follow the new pins, and the integration  *Integration notes*, section Pins;
      floorplan check's pin sides still put the clocks on              notes tell the top-level owner that ``core_clk``    *Kenmare-FRX interface*, section Ports;
      the north and south edges.                                       and ``apb_clk`` now enter mid-way along the west    the floorplan check's pin sides
                                                                       edge.
C4    The trunks of the asynchronous clocks and the raw      minor     The clock trunks are routed with extra spacing,     the clock stage's trunk rule, double width
      resets leave the entry side by side toward the same              and the resets are kept off the clock tracks.       and spacing; SO3's drc and routing
      RAMs.
====  =====================================================  ========  ==================================================  ==========================================

Spare cells and change CR1
--------------------------

The plan for release 1.2 (spare cells) and release 1.2.1 (change CR1 in metal alone) was reviewed as a
whole, and CR1 alone again by one reviewer with only the requirements and the plan, for mode changes
and errors. Rows E are the first review's, rows K the second's. From release 1.2.2 ``frx-cr1`` is laid
out afresh from the patched sources, so rows E3 to E5, K5 and K6, which concern the metal change, hold
for release 1.2.1 alone.

====  =====================================================  ========  ==================================================  ==========================================
Row   Failing case                                           Severity  Fix                                                 Covered by
====  =====================================================  ========  ==================================================  ==========================================
E1    About 150 groups on a 20 um grid add some 1,500 cells  serious   48 groups over the control logic alone, none over   1.2's goals in sign-off runs SO11 and
      and 157 um2, which puts 1.2 near 105,700 cells and               the datapath trees, inside 1.1's goals, which stay  SO12; the spare report's count of groups
      15,850 um2, over 1.1's goals.                                    the goals of 1.2 and 1.2.1.                         by region
E2    With NAK_TIMEOUT 0, a replay that arrives unreadable   serious   CR1 stops only the timer's repeats. A NAK that an   the patched bench's ``replay`` run: an
      is NAKed again and an unreadable flit while dropping             event calls for is still sent.                      unanswered selective and go-back NAK not
      repeats the go-back NAK, so "sent once" contradicts                                                                  repeated in 70,000 cycles, an unreadable
      the NAK rules that CR1 keeps.                                                                                        replay NAKed again, writes of 200 to 0 and
                                                                                                                           0 to 200 with a NAK outstanding
E3    Wiring ``apb_pwdata[0]`` straight to ``nak_reg[0]``    serious   The OR gate stays in the path, its zero-test input  the ECO stage's hold report to
      removes the OR gate from a path with 0 ns of minimum             tied low.                                           ``u_apb.nak_reg[0]/D`` in both modes at
      input delay, and no hold cell can be added.                                                                          FF; frx-cr1's slack check
E4    A rebuild at another thread count places differently,  serious   The ECO stage fails unless its start has release    the ECO stage's digest check, seen to fail
      and the frozen check still passes, because its start             1.2's final DEF digest, and the layout's thread     on R16, a clean build with one spare group
      is that rebuild.                                                 count is pinned at 4, apart from sign-off's job     fewer; R12, a clean build at 8 threads,
                                                                       count.                                              gave release 1.2's digest
E5    The router also moves neighbours and clock trunks,     serious   The patch nets are routed with every other net      the ECO record's arrival comparison of
      which the frozen check's clock_tree item does not                held as special wiring, and every sink's clock      every sink at SS and FF and its table of
      hold, with +6.6 ps of hold at FF.                                arrival at SS and FF is compared before and after.  the layers that changed
K1    With the timer off, a lost selective NAK is repaired   serious   None in the block: CR1 is the customer's change,    not tested, since the bench has no
      only by the transmitter. If its replay timer restarts            and the block never NAKs a row that the             transmitter with a replay timer; *Kenmare-
      at every replay, the go-back NAKs of a full buffer               transmitter has answered. The interface says that   FRX interface*, section APB port, states
      keep restarting it and the hole is never replayed.               the timer may be off only where the transmitter's   the condition
                                                                       replay timer runs from its oldest unacknowledged
                                                                       flit.
K2    "Applies at once" cannot hold across the APB to        minor     The zero test reads the ``core_clk`` copy of        frx-cr1's crossing check (no new
      ``core_clk`` handshake, and a zero test on the APB               NAK_TIMEOUT, which the handshake loads. The value   crossing); the patched bench's write of
      register would be an unsynchronized crossing.                    applies once the handshake has carried it.          200 to 0 with a NAK outstanding
K3    Re-enabling the timer while a row waits has no stated  minor     The timer is a 16-bit up-counter compared, greater  the patched bench's write of 0 to 200 with
      outcome: the counter kept running while off.                     or equal, with the configured count less one, so a  a NAK outstanding: the repeat comes within
                                                                       write of T repeats within T cycles.                 200 cycles
K4    A reset of one domain alone can leave the APB          minor     None needed: the APB side carries the whole         the patched bench's ``resets`` run: after
      register and its ``core_clk`` copy apart, so the                 configuration again after a reset of either         a core or an rx reset alone with
      timer is on while 0 reads back, or the reverse.                  domain, so the copy follows the register once the   NAK_TIMEOUT at 0, it still reads 0 and a
                                                                       handshake has run.                                  NAK left unanswered is not repeated in
                                                                                                                           8,192 cycles. After an apb reset alone it
                                                                                                                           reads 2048, and the NAK is repeated after
                                                                                                                           that timeout
K5    "Only spares are reconnected" is broken by CR1 itself  minor     The ECO stage lets a pin of another cell move only  the ECO stage's own rule, seen to fail on
      (the OR gate's input, the expiry's NOR), and the                 to a net that a spare drives or to a spare's tie    a patch that moves an output; the spare
      source of the constant is not named.                             net, and the patch description names every pin      report on the ECO's DEF with the patch's
                                                                       with its net. The constant is the nearest spare     spares listed as used
                                                                       group's tie.
K6    The OR gate and its tie value were assumed, not        minor     The gate is ``_152186_``, an AO332 whose B2 input   equivalence of the ECO's netlist with the
      located; synthesis may have merged the gate.                     takes the zero test, and B2 is tied low. The hold   patched RTL (the project's own check and
                                                                       reason stands: 20.1 ps at FF into ``nak_reg[0]``    sign-off's equiv and rtl)
                                                                       before the change.
K7    Firmware that writes 0 for the shortest timeout now    minor     The interface states that 0 turns the timer off     the patched bench: 0 reads back as 0, and
      turns the timer off.                                             from release 1.2.1 and that earlier releases store  a sweep writes each power of two from 1 to
                                                                       1.                                                  2048
====  =====================================================  ========  ==================================================  ==========================================

Derivative frx-south
--------------------

The plan for release 1.3, the level ``frx-south`` on a wide outline with the PHY on the south edge, was
reviewed by one reviewer with the requirements, the plan and the specification's floorplan, grid,
clock and budget sections. The outline, the pin spacing on both long edges, the widths of the hold and
deskew columns, the trunk and branch lengths, the reach of the verdict fan-out and of the hold read and
the RAM orientations were worked through without a fault.

====  =====================================================  ========  ==================================================  ==========================================
Row   Failing case                                           Severity  Fix                                                 Covered by
====  =====================================================  ========  ==================================================  ==========================================
D1    Two sign-offs at once with a build beside them came    serious   One sign-off at a time. ``make signoff`` builds     ``make signoff``'s order; R49, the whole
      within 3 GB of the machine's memory, and SO13 was                frx-south's layout, views and own checks beside     run of the three levels from a clean
      stopped twice by the kernel's memory limit.                      frx's sign-off, then signs off frx-cr1 and          checkout (3 h 22 min, largest process
                                                                       frx-south one after the other.                      18.6 GB); its total alone is not taken
D2    A quarter turn of ``frx``'s pins puts lane 0 at the    minor     APB and scan are turned, the PIPE and ARB/MUX       the floorplan check's pin_order item on
      east end of the south edge, against the plan's                   pins are mirrored, with lane 0 at the west on       frx-south, seen to fail on the planted
      table.                                                           both long edges. A PHY with the other order uses    floorplan with lanes numbered from the
                                                                       the lane reversal bit.                              east
D3    With RAM edges on the 2.16 um grid and their halos,    minor     The cell bands are about 22, 55 and 12 um (22.68,   the trial placement's congestion (R18,
      the RAM bands take 126.64 um and leave 89.4 um of                54.08 and 12.6 um as built), and the south band     *frx-south*, section Trial floorplan)
      the 216 um core, not 91 um.                                      gives way first.
D4    At an M5 strap pitch of 3.8 um the rail drop would     minor     The pitch stays at 2.7 um. Overflow is relieved by  sign-off's ir check on frx-south: 1.47%
      pass 2%, since it grows with the square of the                   layer assignment or band sizes, and only a strap    on VDD and 1.40% on VSS at 244.6 mW
      distance between via stacks.                                     width may change, with the drop check run again.    (SO17)
====  =====================================================  ========  ==================================================  ==========================================
