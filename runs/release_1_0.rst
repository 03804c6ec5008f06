Release 1.0
===========

Release 1.0 is commit 71bb584. A clean checkout of it, in a new folder with
an empty build folder, an empty HOME and only the kit's and tools'
variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

So every configuration was judged by ``signoff run --release``, with
``signoff/pending`` empty, and the record check compared each level's
figures with ``runs/signoff.csv`` as make_signoff_3 had written it. The run
started at 23:32 and ended at 02:03 (2 hours 31 minutes), and it exited 0::

   SIGNOFF PASS wqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS (slice and top), FOUR STATE PASS (RTL, routed slice, routed top), bad inputs caught
   flat timing: every slice budget is closed in all four instances
   targets: 14 passed, 0 open, 0 failed
   SIGNOFF PASS wqs_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wqs_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   moved_cells: 32419 cell instances, 701 in the cone, 0 moved or removed outside it: 0.00%
   flat timing: every slice budget is closed in all four instances  (after the ECO)
   targets: 14 passed, 0 open, 0 failed  (after the ECO)

Each report says that it was a release run. The record check passed at
all four configurations, which is the one check that make_signoff_3 could
not run. Slack, hold and power are those of make_signoff_3 to the last
digit: setup +84.5, +37.1, +34.1 and +37.1 ps and hold +8.7, +9.5, +7.9 and
+9.5 ps for the slice, the top, the ECO slice and the ECO top.

The layouts are byte for byte those of make_signoff_3 and make_signoff_2
(slice DEF b8c486854749 and GDS ae9766c2bc12, top DEF c7123c8879cf, SPEF
2b2402b377b5 and GDS 190457c80953, ECO slice DEF e336f7ab7b9b, the top's GDS with the ECO slice
1fdfa9026804, both flat timing summaries 85fa5caf2617 and b8518dd52083), so every
figure of the README and the integration notes holds for the release
unchanged.

As in every run before it, the drc check ran the deck on 36 of the slice's
162 windows and 168 of the top's 840, the memories are black boxes in the
GDS, and timing near the memories, power and IR drop rest on the
typical-only memory views and 3 mW a memory, so they are estimates.

In the same clone, ``make handoff handoff-eco`` then built all four
hand-off folders of the release, each passed its check, and each
``manifest.sha256`` equals that of handoff_3.
