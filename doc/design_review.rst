Design review
=============

The plan was reviewed twice against the requirements before design work, by working concrete cases
through it. The protocol models then checked the release, verdict and hold-buffer rules. Each row
gives the failing case, its severity, the fix that the specification now carries, and the test or run
that covers it. Testbench runs are named by their ``+test`` plusarg.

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
