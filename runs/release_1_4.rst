Release 1.4
===========

Release 1.4 is commit 2cbaf9c. It carries the top's grid with its M8
straps 1.04 um apart (``runs/top_grid_m8.rst``), the slice's feed table
written from that grid, the figures that the top recorded on it, and the
target that holds the deck's M8.S.8 markers at zero. The frozen slice and
the ECO slice are those of release 1.3. A clean checkout of the commit, in
a new folder with an empty build folder, an empty HOME and only the kit's
and tools' variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

The run started at 10:08 and ended at 13:27 (3 hours 18 minutes), and make
reported no error. CI on the same commit (``.ci/run`` in another clean checkout, empty
HOME) shared the machine for its first 15 minutes and passed. Two further
drc draws of the working build (drc_a_s1, drc_a_s2, ``runs/top_grid_m8.rst``)
ran beside it at the lowest priority for its first 30 minutes.

::

   SIGNOFF PASS wqs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wqs_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT PASS (slice and top), FOUR STATE PASS (RTL, routed slice, routed top), bad inputs caught
   flat timing: every slice budget is closed in all four instances
   m8_spacing_top  wqs_top  0  0 at most  PASS  M8.S.8 markers of 107426 in .../signoff/wqs_top/drc/violations.txt
   targets: 15 passed, 0 open, 0 failed
   SIGNOFF PASS wqs_slice-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wqs_top-eco: 32 passed; not applicable: antenna, faults
   moved_cells: 32419 cell instances, 701 in the cone, 0 moved or removed outside it: 0.00%
   rerouted_nets: OPEN, 3.17% is over the limit of 3.00% and listed in signoff/pending
   cone_timing: eco setup slow outside the cone 17.5 ps, inside 7.4 ps; hold fast outside 10.0 ps, inside 32.7 ps
   flat timing: every slice budget is closed in all four instances  (after the ECO)
   m8_spacing_top  wqs_top  0  0 at most  PASS  M8.S.8 markers of 107649 in .../signoff/wqs_top-eco/drc/violations.txt
   targets: 15 passed, 0 open, 0 failed  (after the ECO)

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
     - releases 1.0 to 1.3
   * - frozen slice, GDS
     - ae9766c2bc12
     - releases 1.0 to 1.3
   * - ECO slice, routed DEF
     - 42d041df0f52
     - release 1.3
   * - ECO slice, GDS
     - 630d852c26e8
     - release 1.3
   * - top, routed DEF
     - 114f70c222b9
     - new (release 1.3: ddad2be12140); top_grid_a in the working build
   * - top, SPEF
     - f1966e41f7c0
     - new (810340966e8e); top_grid_a
   * - top, GDS
     - 816f701c6351
     - new (95020995545c); top_grid_a
   * - top on the ECO slice, GDS
     - 3b24e9e93556
     - new (653aae5fa8b9)

The ECO stage took 21 minutes, from 11:45 to 12:06, and gave the ECO slice
of release 1.3 byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the ECO
     - After the ECO
   * - top setup at SS, hold at FF
     - +42.9, +9.4 ps
     - +42.9, +9.4 ps
   * - slice setup at SS, hold at FF
     - +84.5, +8.7 ps
     - +24.7, +9.4 ps
   * - bump-fed drop of the top, VDD and VSS
     - 1.474%, 1.615%
     - 1.483%, 1.616%
   * - drop of the slice at the top's vias
     - 0.536%, 0.467%
     - 0.538%, 0.471%
   * - both added (make targets, targets-eco)
     - 2.010%, 2.082%
     - 2.021%, 2.087%
   * - M8.S.8 markers in the default draw, stock markers
     - 0, 107,426 in 14 rules
     - 0, 107,649 in 14 rules
   * - flat setup at SS, hold at FF, TNS
     - +31.0, +9.4 ps, 0
     - +7.4, +9.4 ps, 0
   * - power at the workload
     - 292.64 mW
     - 294.33 mW
   * - top cell area
     - 5,813.4 um2
     - the same layout

Every figure equals that of the working build (top_signoff_11,
top_eco_signoff_4, flat_timing_10, flat_eco_5, slice_ir_a), and the
release's own flat timing and budget table equal the committed ones, so
the checkout stayed clean.

Hand-off
--------

``make handoff`` ran in the same checkout from 12:11 to 12:21, while the
run was at its ECO levels, after both frozen levels had passed; it reads
only the frozen levels' finished files, and checked both frozen folders.
``make handoff handoff-eco`` ran after the run ended and exited 0; it found
the frozen folders up to date and built and checked the two ECO folders.
Each of the four hand-off folders passed its check, and the check caught
the fast view put in the slow view's place in each.

What is open
------------

The untouched-net target of the late change is still missed: the router
moves 900 of the 28,359 untouched signal nets (3.17%) against 3%, as in
release 1.3. The row ``eco_rerouted_nets`` in ``signoff/pending`` holds
it. So release 1.4 is signed off by the command at every level, but the
late change is not signed off in full.
