Runs
====

Each row is one run of the flow that decided something. Figures are in ps, with setup (WNS and TNS) at
SS under the functional constraints. The column "Timed at" names the stage that a row's setup and hold
figures come from, and the stages differ most in hold:

synthesis
  The timing estimate that synthesis reports for its netlist. It gives no hold figure.

placed
  The placement report of ``make place``, with ideal clocks, wires estimated from placement and hold at
  FF. No hold repair has run yet.

routed, before ECOs
  The flow's extraction after detailed routing, as the routed ECO stage reads it before it repairs
  anything, with hold the worse of FF and SS in mode func. The clock stage, the global routes and the
  shift hold stage have padded hold by then, but the routed ECO and the shift ECO have not, and these
  pad hold to 5 ps in func and 15 ps in shift. Mode shift is not in these figures.

sign-off
  Sign-off's own extraction and timing of the final layout, after both ECOs and fill, with hold the
  worst of both modes at FF and SS.

CR1 paths
  ``make cr1-timing`` on the layout of change CR1, the worst path through a net that the change
  touched, in mode func with hold at FF.

A negative hold figure before the ECOs is therefore not the hold of the layout. The layout log of R17,
whose final DEF is R11's, reads ``routed: worst setup 73.2 ps, worst hold -8.3 ps`` ahead of the routed
ECO and ``worst hold 6.1 ps`` after it, and the shift ECO ends at 15.0 ps in shift, the figures that
*Release 1.2* gives for R11. Sign-off read +4.7 ps on that layout (SO11). *Area, cell and power
recovery* gives the figures of R7 and the C rows as those before the ECOs, and R6 and R8 to R10 repeat
the final DEF of R7, C12 or C13. The records of R2 to R5 and T1 to T3 name the flow as their source but
no stage. The routed ECO stage prints the flow's only extracted figures of mode func, before it repairs
and again after, and it repairs nothing when both are +5 ps or more, as in each of these rows and in R1,
whose record says so. SP2's figures are in no record, so their stage is not recorded.

The overflow column counts gcell edges over the full track capacity after global routing. The RAM
timing views are typical-only, so every figure that includes a RAM path is an estimate. The record
named in the last column is a file of this folder with that title.

The global-route logs of R3 to R5 and T1 to T3 were not kept, so their overflow is unknown. R6 and R7,
rebuilds of release 1.0, kept theirs: no gcell edge over the full capacity, and 10,343 edges over the
adjusted capacity that global routing aims for. R12 to R14 and R17 have R11's final DEF digest, so their
routing is R11's. Row E1 is the metal-only ECO of change CR1, timed on the paths that it touched (path).

====  ===============  ========================================  ===================  =============  ====  ============  =====================  ============  =============  =======================================
Run   Stage reached    Netlist                                   Timed at             WNS            TNS   Hold WNS      Overflow               DRC           Std-cell area  Record
====  ===============  ========================================  ===================  =============  ====  ============  =====================  ============  =============  =======================================
S1    synthesis        FEC_STAGES 3, 88,035 cells                synthesis            -5 (estimate)  n/a   n/a           n/a                    n/a           12,350 um2     First synthesis and the FEC stage count
P1    placement        S1                                        placed               +4.2           0     -6.4          0 over full capacity   n/a           15,515 um2     First placement
P2    placement        FEC_STAGES 2, 87,684 cells                placed               -54.0          -891  -6.9          not run                n/a           not recorded   First synthesis and the FEC stage count
R1    routed           FEC_STAGES 2 with CRC copy, 90,041 cells  routed, before ECOs  +64.3          0     +5.8          0 over full capacity   0             16,766 um2     First routed build
SO1   sign-off         R1                                        sign-off             +80.5          0     -3.9 (shift)  n/a                    0 judged      16,766 um2     First whole sign-off
R2    routed           as R1                                     routed, before ECOs  +23.6          0     +6.0          0 over full capacity   0             16,978 um2     Second routed build
SO1b  sign-off timing  R2                                        sign-off             +38.9          0     +7.9          n/a                    n/a           16,978 um2     First whole sign-off
R3    routed           as R1, clocks entered mid-west            routed, before ECOs  +49.2          0     +6.3          not kept               0             not recorded   Clock entry and insertion delay
SO2a  sign-off timing  R3                                        sign-off             +57.1          0     +3.1 (shift)  n/a                    n/a           not recorded   Closure by class
R3b   routed           as R3, clean clone                        routed, before ECOs  +50.5          0     +5.2          not kept               0             not recorded   Clock entry and insertion delay
T1    routed           as R3, placement and trunk changes        routed, before ECOs  +46.3          0     +5.3          not kept               0             not recorded   Clock entry and insertion delay
T2    routed           as T1, no clock port buffers              routed, before ECOs  +39.7          0     +5.1          not kept               0             not recorded   Clock entry and insertion delay
T3    routed           as T2, stronger tree buffers              routed, before ECOs  +32.6          0     +5.4          not kept               0             17,017 um2     Clock entry and insertion delay
R4    routed           as T3, clean clone                        routed, before ECOs  +32.6          0     +5.4          not kept               0             17,017 um2     Clock entry and insertion delay
SO2   sign-off         R4                                        sign-off             +54.6          0     +10.6         n/a                    0 judged      17,017 um2     Closure by class
R5    routed           as R4, port buffers back                  routed, before ECOs  +45.9          0     +5.3          not kept               0             16,661 um2     Closure by class
SO3   sign-off         R5                                        sign-off             +57.3          0     +5.4 (shift)  n/a                    0 judged      16,661 um2     Closure by class
R6    routed           release commit b1a1594, clean clone       routed, before ECOs  +45.9          0     +5.3          0 over full capacity   0             16,661 um2     Release 1.0
SO4   sign-off         R6, in make signoff                       sign-off             +57.3          0     +5.4 (shift)  n/a                    0 judged      16,661 um2     Release 1.0
SO5   release          R6b, a second clean clone equal to R6     sign-off             +57.3          0     +5.4 (shift)  n/a                    0 judged      16,661 um2     Release 1.0
R7    routed           commit c45ffc8, clean clone, equal to R6  routed, before ECOs  +45.9          0     +5.3          0 over full capacity   0             16,661 um2     Release 1.0
SO6   sign-off         R7, in make signoff                       sign-off             +57.3          0     +5.4 (shift)  n/a                    0 judged      16,661 um2     Release 1.0
C1    routed           1.0 netlist, scan flops sized             routed, before ECOs  +62.6          0     +1.1          0 over full capacity   0             16,717 um2     Area, cell and power recovery
C2    routed           C1, placement sizes first                 routed, before ECOs  +26.5          0     +4.0          0 over full capacity   0             16,639 um2     Area, cell and power recovery
C3    routed           C1, chains ordered by leaf                routed, before ECOs  +45.9          0     +5.3          0 over full capacity   0             16,321 um2     Area, cell and power recovery
C4    routed           C3, tree skew bound 25 ps                 routed, before ECOs  +59.4          0     +6.4          0 over full capacity   0             16,450 um2     Area, cell and power recovery
C5    routed           C3, delay cells, one tie per RAM          routed, before ECOs  +63.3          0     +2.4          0 over full capacity   0             16,128 um2     Area, cell and power recovery
C6    routed           C5, half-drive XOR, 86,912 cells          routed, before ECOs  +35.7          0     -1.8          0 over full capacity   0             15,689 um2     Area, cell and power recovery
C7    routed           C5, placement repair by few cells         routed, before ECOs  +68.6          0     +5.9          0 over full capacity   0             16,185 um2     Area, cell and power recovery
C8    routed           C6, placement repair by few cells         routed, before ECOs  +69.6          0     +1.7          0 over full capacity   0             15,715 um2     Area, cell and power recovery
C10   routed           C6, wire price 0.5, 88,472 cells          routed, before ECOs  +85.8          0     +4.5          0 over full capacity   0             15,821 um2     Area, cell and power recovery
C11   routed           C6, scan flops held at x1                 routed, before ECOs  +21.9          0     +6.7          0 over full capacity   0             15,689 um2     Area, cell and power recovery
C12   routed           C6 on the frozen outline, 122044c         routed, before ECOs  +66.8          0     +7.0          0 over full capacity   0             15,699 um2     Area, cell and power recovery
C13   routed           C12, fanout bound 64, 86f5e7a             routed, before ECOs  +69.6          0     -11.4         0 over full capacity   0             15,696 um2     Area, cell and power recovery
R8    routed           122044c, clean clone, equal to C12        routed, before ECOs  +66.8          0     +7.0          0 over full capacity   0             15,699 um2     Release 1.1
SO7   sign-off         R8, stopped: the disk filled              sign-off             not kept       n/a   not kept      n/a                    0 judged      15,699 um2     Release 1.1
R9    routed           86f5e7a, clean clone, equal to C13        routed, before ECOs  +69.6          0     -11.4         0 over full capacity   0             15,696 um2     Release 1.1
SO8   sign-off         R9, with --record                         sign-off             +78.0          0     +6.6          n/a                    0 judged      15,696 um2     Release 1.1
R10   routed           release commit 78b2377, clean clone       routed, before ECOs  +69.6          0     -11.4         0 over full capacity   0             15,696 um2     Release 1.1
SO9   sign-off         R10, in make signoff                      sign-off             +78.0          0     +6.6          n/a                    0 judged      15,696 um2     Release 1.1
SO10  release          R9 moved on to 78b2377                    sign-off             +78.0          0     +6.6          n/a                    0 judged      15,696 um2     Release 1.1
SP1   routed           spares ahead of placement repair          routed, before ECOs  +38.7          0     -13.0         0 over full capacity   0             15,823 um2     Release 1.2
SP2   routed           SP1 moved on, stale chain table           not recorded         +62.0          0     +2.5          not kept               0             15,677 um2     Release 1.2
R11   routed           b0ef93c, clean clone                      routed, before ECOs  +73.2          0     -8.3          0 over full capacity   0             15,687 um2     Release 1.2
SO11  sign-off         R11, with --record                        sign-off             +74.9          0     +4.7 (shift)  n/a                    0 judged      15,687 um2     Release 1.2
R12   routed           e6dce0a, clean clone, THREADS=8           routed, before ECOs  +73.2          0     -8.3          as R11                 0             15,687 um2     Release 1.2
R13   routed           72c7751, clean clone                      routed, before ECOs  +73.2          0     -8.3          as R11                 0             15,687 um2     Release 1.2
SO12  release          R13, in make signoff                      sign-off             +74.9          0     +4.7 (shift)  n/a                    0 judged      15,687 um2     Release 1.2
R14   routed           working tree, as R13                      routed, before ECOs  +73.2          0     -8.3          as R11                 0             15,687 um2     Change CR1 in metal
E1    ECO              R14 with change CR1 on 17 spares          CR1 paths            +38.9 (path)   0     +22.1 (path)  n/a                    0 (router)    15,687 um2     Change CR1 in metal
R16   routed           19b8088, one spare group fewer            not timed            not timed      n/a   not timed     not kept               not run       not recorded   Release 1.2
SO13  sign-off         E1, frx-cr1 with --record                 sign-off             +54.4          0     +4.7 (shift)  n/a                    0 judged      15,687 um2     Change CR1 in metal
R15   routed and ECO   770f1a9, clean clone, make signoff        routed, before ECOs  +73.2          0     -8.3          as R11                 0             15,687 um2     Change CR1 in metal
R17   routed and ECO   5256271, clean clone, make signoff        routed, before ECOs  +73.2          0     -8.3          as R11                 0             15,687 um2     Change CR1 in metal
SO14  release          R17, frx, in make signoff                 sign-off             +74.9          0     +4.7 (shift)  n/a                    0 judged      15,687 um2     Change CR1 in metal
SO15  release          R17, frx-cr1, in make signoff             sign-off             +54.4          0     +4.7 (shift)  n/a                    0 judged      15,687 um2     Change CR1 in metal
V1    routed           frx, scripts of 71e0584                   not timed            not timed      n/a   not timed     as R11                 0             15,687 um2     frx-south
R18   routed           frx-south, plan's floorplan               routed, before ECOs  +46.9          0     -6.9          0 over full capacity   0             not recorded   frx-south
R19   routed           14646e1, pins clear of straps             routed, before ECOs  +70.3          0     -13.0         0 over full capacity   0             15,907 um2     frx-south
SO16  sign-off         R19, stopped after 16 checks              sign-off             not reached    n/a   not reached   n/a                    not reached   15,907 um2     frx-south
R20   routed           f3b6535, apb_clk balanced later           routed, before ECOs  +49.7          0     -2.9          0 over full capacity   0             15,874 um2     frx-south
R21   global route     R20, strips beside hold RAMs blocked      not timed            stopped        n/a   stopped       stopped                not run       not recorded   frx-south
R22   routed           R20, placement density 0.62               routed, before ECOs  +19.5          0     -16.2         0 over full capacity   0             15,831 um2     frx-south
V2    routed           frx, 1c1964d, clean clone                 not timed            not timed      n/a   not timed     as R11                 0             15,687 um2     frx-south
R23   routed           1c1964d, port reference on wires          routed, before ECOs  +72.4          0     +6.0          0 over full capacity   3 (router)    15,846 um2     frx-south
SO17  sign-off         R23, with --record                        sign-off             +79.6          0     +11.0         n/a                    0 judged      15,846 um2     frx-south
V3    routed           frx, c391cc1, clean clone                 not timed            not timed      n/a   not timed     as R11                 0             15,687 um2     frx-south
R24   routed           a5c0aaf, router violations rerouted       routed, before ECOs  +72.4          0     +6.0          0 over full capacity   0             15,846 um2     frx-south
SO18  sign-off         R24, with --record                        sign-off             +79.6          0     +11.0         n/a                    0 judged      15,846 um2     frx-south
V4    routed           frx, a5c0aaf, clean clone                 not timed            not timed      n/a   not timed     as R11                 0             15,687 um2     frx-south
R25   routed           R24, placement density 0.62               routed, before ECOs  +61.6          0     +3.8          0 over full capacity   0             15,788 um2     frx-south
R26   global route     R24, placement density 0.68               global route         -88.4          n/a   not timed     0 over full capacity   not run       not recorded   frx-south
R27   routed           frx, 7d3c535, NAK order fix               routed, before ECOs  +73.9          0     +5.6          0 over full capacity   0             15,645 um2     Release 1.2.2
R28   routed           frx-south, 7d3c535                        routed, before ECOs  +61.3          0     +3.4          4 over full capacity   0             15,863 um2     Release 1.2.2
R29   routed           frx-cr1 laid out afresh, density 0.55     routed, before ECOs  +75.3          0     -3.8          0 over full capacity   0             15,725 um2     Release 1.2.2
R30   routed           d315834, clean clone, make signoff        routed, before ECOs  as R27 to R29  0     as R27-R29    as R27 to R29          0             as R27 to R29  Release 1.2.2
SO19  sign-off         R30, frx, with --record                   sign-off             +85.9          0     +6.2          n/a                    0 judged      15,645 um2     Release 1.2.2
SO20  sign-off         R30, frx-cr1, stopped after 9 checks      not timed            stopped        n/a   stopped       n/a                    not run       15,725 um2     Release 1.2.2
SO21  sign-off         R30, frx-south, with --record             sign-off             +70.7          0     +8.1          n/a                    0 judged      15,863 um2     Release 1.2.2
R31   routed           frx-cr1, density 0.62                     routed, before ECOs  +65.3          0     +2.7          0 over full capacity   0             15,520 um2     Release 1.2.2
R32   routed           frx-cr1, density 0.59                     routed, before ECOs  +72.9          0     -1.4          0 over full capacity   0             15,641 um2     Release 1.2.2
R33   routed           frx-cr1, 66bc2a8, as R31                  routed, before ECOs  +65.3          0     +2.7          0 over full capacity   0             15,520 um2     Release 1.2.2
SO22  release          R30, frx, with --release                  sign-off             +85.9          0     +6.2          n/a                    0 judged      15,645 um2     Release 1.2.2
SO23  sign-off         R33, frx-cr1, with --record               sign-off             +73.4          0     +11.8         n/a                    0 judged      15,520 um2     Release 1.2.2
R34   routed           frx-cr1, chain ends near the edge         routed, before ECOs  +51.4          0     +6.3          0 over full capacity   0             15,652 um2     Release 1.2.2
R35   routed           frx, ff86bd1's scripts                    not timed            as R30         0     as R30        as R30                 0             15,645 um2     Release 1.2.2
SO24  sign-off         R34, frx-cr1, with --record               sign-off             +64.2          0     +9.8          n/a                    0 judged      15,652 um2     Release 1.2.2
SO25  release          R34, frx-cr1, with --release              sign-off             +64.2          0     +9.8          n/a                    0 judged      15,652 um2     Release 1.2.2
R36   routed           frx-south, R30, no last gasp at grt       routed, before ECOs  +61.3          0     +3.4          4 over full capacity   0             15,863 um2     frx-south
R37   global route     frx-south, R30, density 0.62              global route         -56.5          n/a   not timed     10 over full capacity  not run       not recorded   frx-south
R38   routed           frx-south, R37, no last gasp at grt       routed, before ECOs  +69.3          0     -13.6         10 over full capacity  0             15,764 um2     frx-south
SO26  sign-off         R38, frx-south, with --record             sign-off             +79.1          0     +8.6          n/a                    0 judged      15,764 um2     frx-south
SO27  sign-off, some   R38, frx-south, goals and what they read  not timed            not timed      n/a   not timed     n/a                    not run       15,764 um2     frx-south
R39   global route     frx-south, R38, chains end near the edge  global route         -60.7          n/a   not timed     10 over full capacity  not run       not recorded   frx-south
R40   routed           frx-south, R37, chains end near the edge  routed, before ECOs  +44.2          0     -1.6          19 over full capacity  0             15,709 um2     frx-south
R41   routed           frx-south, R39, route floor -80 ps        routed, before ECOs  +36.0          0     -1.1          19 over full capacity  0             not recorded   frx-south
R42   routed           frx-south, R40 with committed scripts     routed, before ECOs  +44.2          0     -1.6          19 over full capacity  0             15,709 um2     frx-south
SO28  sign-off         R42, frx-south, with --record             sign-off             +60.7          0     +7.5 (shift)  n/a                    0 judged      15,709 um2     frx-south
R43   global route     frx-south, R42, slack given for area      global route         -34.1          n/a   not timed     not recorded           not run       not recorded   frx-south
R44   routed           frx-south, R42, period price 0.5          routed, before ECOs  +26.5          0     -14.5         not recorded           not recorded  15,852 um2     frx-south
R45   routed           frx-south, R42, default price stated      routed, before ECOs  +44.2          0     -1.6          not recorded           not recorded  15,709 um2     frx-south
R46   routed           frx-south, R42, grt setup not buffered    routed, before ECOs  +64.6          0     -1.1          19 over full capacity  0             15,715 um2     frx-south
R47   routed           frx-south, R42, price 0.5 at grt only     routed, before ECOs  +63.0          0     +3.3          19 over full capacity  0             15,712 um2     frx-south
R48   routed           frx-south, R46 with committed scripts     routed, before ECOs  +64.6          0     -1.1          19 over full capacity  0             15,715 um2     frx-south
SO29  sign-off         R48, frx-south, with --record             sign-off             +76.5          0     +10.0, shift  n/a                    0 judged      15,715 um2     frx-south
R49   routed           b3ac308, clean clone, make signoff        routed, before ECOs  as R30/34/42   0     as R30/34/42  as R30, R34 and R42    0             as R30/34/42   Release 1.2.2
SO30  release          R49, frx, in make signoff                 sign-off             +85.9          0     +6.2          n/a                    0 judged      15,645 um2     Release 1.2.2
SO31  release          R49, frx-cr1, in make signoff             sign-off             +64.2          0     +9.8          n/a                    0 judged      15,652 um2     Release 1.2.2
SO32  release          R49, frx-south, goals failed              sign-off             +60.7          0     +7.5 (shift)  n/a                    0 judged      15,709 um2     Release 1.2.2
R50   routed           frx, 4ffeb4d's scripts                    routed, before ECOs  +73.9          0     +5.6          0 over full capacity   0             15,645 um2     frx-south
SO33  release          R48, frx-south, with --release            sign-off             +76.5          0     +10.0, shift  n/a                    0 judged      15,715 um2     frx-south
====  ===============  ========================================  ===================  =============  ====  ============  =====================  ============  =============  =======================================
