Release 1.1
===========

Release 1.1 is commit 5c8a793. A clean checkout of it, in a new folder with
an empty build folder, an empty HOME and only the kit's and tools'
variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

So every configuration was judged by ``signoff run --release``, with
``signoff/pending`` empty, and the record check compared each level's
figures with ``runs/signoff.csv`` as top_signoff_8 and top_eco_signoff_2
had written it. The run started at 06:37 and ended at 09:07 (2 hours 30 minutes),
and it exited 0::

   SIGNOFF PASS wqs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wqs_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT PASS (slice and top), FOUR STATE PASS (RTL, routed slice, routed top), bad inputs caught
   flat timing: every slice budget is closed in all four instances
   targets: 14 passed, 0 open, 0 failed
   SIGNOFF PASS wqs_slice-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wqs_top-eco: 32 passed; not applicable: antenna, faults
   moved_cells: 32419 cell instances, 701 in the cone, 0 moved or removed outside it: 0.00%
   flat timing: every slice budget is closed in all four instances  (after the ECO)
   targets: 14 passed, 0 open, 0 failed  (after the ECO)

Each report says that it was a release run. Both the slice's and the top's
rebuilt checks found the committed feed tables equal to those that the run
wrote from its own layouts (``signoff/wqs_slice_power.toml equals
build/power/wqs_slice_power.toml``, and likewise for the top's bump table),
so the tables of this commit are those of its layouts.

The drop, fed from the bumps at the top and at the top's stacked vias in
the slice:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - VDD
     - VSS
     - Limit
   * - wqs_slice
     - 0.523%
     - 0.438%
     - 1%
   * - wqs_top
     - 1.222%
     - 1.314%
     - 2%
   * - both added
     - 1.745%
     - 1.751%
     - 3%
   * - wqs_slice-eco
     - 0.527%
     - 0.440%
     - 1%
   * - wqs_top-eco
     - 1.229%
     - 1.314%
     - 2%
   * - both added after the ECO
     - 1.756%
     - 1.754%
     - 3%

The layouts are byte for byte those of the working build that
top_signoff_8 judged: slice DEF b8c486854749 and GDS ae9766c2bc12, as in
release 1.0, top DEF 5b8089d82e0b, SPEF 109194517053 and GDS
cec6e0cdb220, ECO slice DEF e336f7ab7b9b, as in release 1.0, the top's GDS with the ECO slice ff5ecb324ae8, and both flat timing summaries 08057c3029b4 and dbd09ee340ca. Slack, hold and power are those of
top_signoff_8 and top_eco_signoff_2 to the last digit: setup +84.5, +63.1, +34.1 and +63.1 ps and hold +8.7,
+9.4, +7.9 and +9.4 ps for the slice, the top, the ECO slice and the ECO
top, and 293.7 mW and 295.2 mW for the top before and after the ECO.

As before, the drc check ran the deck on 36 of the slice's 162 windows and
168 of the top's 840, the memories are black boxes in the GDS, and timing
near the memories, power and IR drop rest on the typical-only memory views
and 3 mW a memory, so they are estimates.

In the same clone, ``make handoff handoff-eco`` then built all four
hand-off folders of the release, and each passed its check, with the fast
view in the slow view's place caught. Each ``manifest.sha256`` equals that
of handoff_5, built from the working runs. Against release 1.0 (handoff_4)
the slice's folders differ only in the three budget files, whose used
figures come from flat timing on the new top; the slice's GDS, LEF,
netlist, views and SPEF are unchanged.

CI (``.ci/run`` with an empty HOME on a clean clone) passed on 5c8a793 in
654 s while this run shared the machine.
