Hand-off views
==============

``make views`` ran on R5's routed database (commit 70dd00e's flow, views target of the following
commits) in 11 min 24 s at four threads. It writes each view in a session of its own corner and reads
each one back with OpenROAD and OpenSTA. The read-back printed::

    read-back of the block views at ss
      abstract: 2211 signal pins, shapes by layer M4 2097 M5 114, pins by edge west 1048 north 81 east 1049 south 33
      timing model: cell frx_ss/frx, 2211 pins linked, 0 without a timing port
      timing model: arcs Reg Clk to Q 2198, setup 1091, hold 1085, period 3, width 3
    read-back of the func constraints at ss
      timing: setup worst slack 46.6 ps, total negative slack 0.0 ps, 0 failing endpoints
      timing: hold worst slack 37.5 ps, total negative slack 0.0 ps, 0 failing endpoints
    read-back of the func constraints at ff
      timing: hold worst slack 12.1 ps, total negative slack 0.0 ps, 0 failing endpoints
    read-back of the shift constraints at ff
      timing: hold worst slack 15.1 ps, total negative slack 0.0 ps, 0 failing endpoints

The FF view's arcs match the SS view's in count, and its clock to output runs from 247.1 to 438.9 ps
against 403.3 to 747.3 ps at SS, so the fast model carries no slow delay. Both planted faults failed as they must::

    read-back failed: abstract tests/cases/views_truncated.lef: ODB-0292
    read-back failed: constraints tests/cases/views_unresolved.sdc do not stand alone: [at_mean_arrival] in set, [expr] in set_input_delay, command set, command source, expansion in set_input_delay

On R6, the build of the release commit from a clean checkout, ``make signoff`` wrote and read back the
same views with the same figures.

What was not checked on those views: the routed database and the GDS are only checked for presence,
because OpenROAD cannot read the router's database. The abstract's obstructions covered almost every
pin and reached M8 and M9, and it had not been tried with a top-level router. The standalone shift
constraints timed no shift input path (18 endpoints from inputs, 0 outputs, counted later by the
read-back below), and the timing model leaves out the exceptions on ``scan_out``. The SS and FF
parasitics come from the platform's single extraction model and hold the same values.

Views after release 1.0
-----------------------

V2 is ``make views`` of commit 815a3e5 on a copy of R6b, whose final DEF equals R6's. It took 14 min 35 s
at four threads. Two views changed. The abstract now has its obstructions cleared off the pins, and the
shift constraints take their reference from a register outside the clock gates, 0.0 ps from the
gated one at SS and at FF. The read-back printed, among the unchanged lines::

    abstract: obstruction shapes M1 73, M2 3576, M3 8275, M4 3680, M5 4850, M6 2313, M7 2948, 96166 in all
    read-back of the shift constraints at ff
      constraints: 1 reference registers, 0 of them without a rising clock edge
      timing: 1201 endpoints timed from inputs, 65 of 1099 outputs timed
      timing: hold worst slack 8.7 ps, total negative slack 0.0 ps, 0 failing endpoints
    read-back of the func constraints at ff
      constraints: 3 reference registers, 0 of them without a rising clock edge
      timing: 1193 endpoints timed from inputs, 1099 of 1099 outputs timed

The routing trial of the abstract printed::

    abstract route of build/views/frx.lef
      access: 64 pins tried, 256 access points generated, 256 valid planar, 188 valid by via, 0 pins without one
      route: 0 violations after detailed routing, report build/views/logs/abstract_route_drc.rpt
      route: 64 of 64 nets wired
      run time 124.9 s
    abstract route passed

The two planted faults of the earlier views failed again, and two new ones failed as they must::

    abstract route failed: detailed route left 20 violations, see build/views/planted/abstract_route_drc.rpt
    read-back failed: constraints build/views/planted/frx_shift_ss_gated_reference.sdc: reference register
      without a rising clock edge: u_out.arb_data[720]$_DFF_P_/CLK

The first is the abstract as first written, with all 2097 M4 pins, 112 of 114 M5 pins and the 41 M9
supply pins under obstructions of their own layer. Its 20 violations are end-of-line keep-outs on M5 at
the south pins. The second keeps the gated reference. The shift hold that the standalone files give at
FF fell from 15.1 ps to 8.7 ps once the ungated registers' input paths were timed. Sign-off, which
passes the clock gates, reads +5.4 ps in shift at FF.

Still unchecked: the routing trial samples 64 of 2211 pins and connects no supply, OpenSTA still times
no shift path at a register below a clock gate (1034 of 1099 outputs untimed in shift), the timing
model leaves out the exceptions on ``scan_out``, and the database and GDS are checked for presence only.
