Release 1.3
===========

Release 1.3 is commit 250257d. It carries the ECO stage that routes only
the nets that the late change touches and repairs the routed slice on its
extracted wires (``runs/wqs_slice_eco_5.rst``), and the figures that both
ECO levels recorded with it. A clean checkout of it, in a new folder with
an empty build folder, an empty HOME and only the kit's and tools'
variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

The run started at 04:42 and ended at 07:45 (3 hours 3 minutes), and make
reported no error. CI on the same commit (``.ci/run`` in another clean checkout,
empty HOME) shared the machine for its first 12 minutes and passed in
739 s.

::

   SIGNOFF PASS wqs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wqs_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT PASS (slice and top), FOUR STATE PASS (RTL, routed slice, routed top), bad inputs caught
   flat timing: every slice budget is closed in all four instances
   targets: 14 passed, 0 open, 0 failed
   SIGNOFF PASS wqs_slice-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wqs_top-eco: 32 passed; not applicable: antenna, faults
   moved_cells: 32419 cell instances, 701 in the cone, 0 moved or removed outside it: 0.00%
   rerouted_nets: OPEN, 3.17% is over the limit of 3.00% and listed in signoff/pending
   cone_timing: eco setup slow outside the cone 17.5 ps, inside 7.4 ps; hold fast outside 10.0 ps, inside 32.7 ps
   flat timing: every slice budget is closed in all four instances  (after the ECO)
   targets: 14 passed, 0 open, 0 failed  (after the ECO)

Each report says that it was a release run, and the record check compared
each level's figures with ``runs/signoff.csv``. The rebuilt checks found the
committed feed tables equal to those that the run wrote from its own
layouts, before and after the ECO.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - sha256 (first 12)
     - Against
   * - frozen slice, routed DEF
     - b8c486854749
     - releases 1.0 to 1.2
   * - frozen slice, GDS
     - ae9766c2bc12
     - releases 1.0 to 1.2
   * - top, routed DEF
     - ddad2be12140
     - release 1.2
   * - top, SPEF
     - 810340966e8e
     - release 1.2
   * - top, GDS
     - 95020995545c
     - release 1.2
   * - ECO slice, routed DEF
     - 42d041df0f52
     - eco_route_18 and ``make eco-slice`` in the working build

The ECO stage took 19 minutes, from 06:12 to 06:31, with the frozen top's
sign-off running beside it.

Flat timing gave +38.6 ps at SS and +8.1 ps at FF before the ECO and
+7.4 ps and +7.7 ps after it, TNS 0, the figures of flat_timing_9 and
flat_eco_s21. The reports were written at 05:16 (slice), 06:09 (top),
06:55 (ECO slice) and 07:43 (ECO top).

``make handoff handoff-eco`` then ran in the same checkout and exited 0;
each of the four hand-off folders passed its check, and the check caught
the fast view put in the slow view's place.

What is open
------------

The untouched-net target of the late change is missed: the router moves
900 of the 28,359 untouched signal nets (3.17%) against 3%. The row
``eco_rerouted_nets`` in ``signoff/pending`` holds it, and ``make
eco-rerouted`` reports it open. So release 1.3 is signed off by the command
at every level, but the late change is not signed off in full.
