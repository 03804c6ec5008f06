Slice routing with the register files in a row
==============================================

The first route and sign-off of the slice (``wqs_slice_route_1.rst``,
``wqs_slice_signoff_1.rst``) failed under the register files, which the plan
stacks two high. The four files were moved into one row along the north
edge, the two next-pointer files facing each other and queue state facing
flow state, and the flow and the sign-off were given a run-time copy of the
register file's LEF whose M4 supply stripes end 40 nm earlier at both sides
(the kit's stripes end 24 nm from the M4 signal pins, against 40 nm of M4
spacing). These are the trial outline and LEF of the first record, now in
``flow/slice/floorplan.tcl``, ``flow/kit.tcl`` and the Makefile.

What was run
------------

``make check-floorplan-slice report-slice gds-slice extract-slice
views-slice`` on 4 threads, then ``signoff run signoff/wqs_slice.toml -j 8``.
The RTL is that of commit 4891cb6.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Files stacked two high
     - Files in a row
   * - placed setup worst slack, SLVT share
     - +67.7 ps, 18.9%
     - +62.3 ps, 4.6% of 30,302 cells
   * - after the clock tree, setup SS, hold SS and FF
     - +31.4, +19.5, +8.2 ps
     - +29.9, +23.8, +10.0 ps
   * - congested gcells after global routing
     - 62 (206 after repair)
     - 0 (0 after repair)
   * - router violations after detailed routing
     - 19,781
     - 0
   * - extracted setup worst slack, SS, TT, FF (func)
     - not extracted (shorts)
     - +49.9, +292.2, +365.1 ps
   * - extracted hold worst slack, SS, TT, FF
     - not extracted
     - +17.0, +11.6, +6.1 ps

Sign-off
--------

The whole run passed 26 checks and failed two:

::

   FAIL  ir           1 of 2 items passed, 418 s
         fail drop/VSS: 1.0379 % (at most 1), 7.26 mV at u_flow_state_clock_buffer (146.448, 83.7)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for wqs_slice: run once with --record, and commit it

Routing, DRC, LVS, slack (setup +58.9 ps, hold +5.8 ps), clocks, electrical,
equivalence, the bench, gate simulation, coverage and mutants passed. Power
was 61.4 mW, of which the eight memories take 24 mW by the specification's
3 mW each (an estimate).

The VSS drop peaks at a clock buffer in the pin channel between the
queue-state and flow-state files on the north edge, where the cells are fed
over the thin M1 and M2 rails from straps 5.4 um apart. The next run halves
the strap pitch (``wqs_slice_route_3.rst``).
