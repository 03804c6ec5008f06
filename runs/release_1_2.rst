Release 1.2
===========

Release 1.2 is commit 7914db9, the first commit with the top's new clock
tree and its records (``runs/top_hold_buffers.rst``). A clean checkout of
it, in a new folder with an empty build folder, an empty HOME and only the
kit's and tools' variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

So every configuration was judged by ``signoff run --release``, with
``signoff/pending`` empty, and the record check compared each level's
figures with ``runs/signoff.csv`` as top_signoff_10 and top_eco_signoff_3
had written it. The run started at 16:19 and ended at 19:15 (2 hours 56
minutes), and it exited 0::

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
before and after the ECO.

Time by part, from the times of the files that each part wrote. The two
frozen sign-off runs overlap, since make runs two jobs.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Minutes
   * - both frozen levels to GDS, views and extraction
     - 12
   * - slice sign-off, beside the end of the top's layout
     - 23
   * - top sign-off, to its end
     - 67
   * - scan shift, four-state, flat timing, targets
     - 1
   * - ECO stage, from the patched RTL to extraction
     - 22
   * - ECO slice sign-off
     - 22
   * - ECO views, the top's GDS with the ECO slice, ECO top sign-off
     - 52
   * - moved cells, flat timing and targets after the ECO
     - 1

The drc check takes most of each top run (2,753 s in the frozen top).

Figures
-------

The layouts are byte for byte those of the working build that
top_signoff_10 and top_eco_signoff_3 judged: slice DEF b8c486854749 and
GDS ae9766c2bc12, as in releases 1.0 and 1.1, top DEF ddad2be12140, SPEF
810340966e8e and GDS 95020995545c, ECO slice DEF e336f7ab7b9b, as in
releases 1.0 and 1.1, ECO slice GDS f0f516c96ebb, the top's GDS with the
ECO slice 7b908db48735, and both flat timing summaries 691930ed7eb1
(flat_timing_9) and baf6bbfa474e (flat_eco_4). ``make hold-buffers`` in
the same clone counts 813 hold buffers in the top's 32,099 cells, as in
top_hold_1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - wqs_slice
     - wqs_top
     - wqs_slice-eco
     - wqs_top-eco
   * - setup at SS
     - +84.5 ps
     - +51.6 ps
     - +34.1 ps
     - +51.6 ps
   * - hold at FF
     - +8.7 ps
     - +8.1 ps
     - +7.9 ps
     - +8.9 ps
   * - power at the workload
     - 61.4 mW
     - 292.8 mW
     - 61.7 mW
     - 294.3 mW
   * - drop, VDD and VSS
     - 0.523%, 0.438%
     - 1.222%, 1.310%
     - 0.527%, 0.440%
     - 1.229%, 1.311%
   * - cell area
     - 4,169.8 um2
     - 5,819.2 um2
     - 4,242.7 um2
     - 5,819.2 um2

The drops of both levels add up to 1.745% VDD and 1.748% VSS before the
ECO and 1.756% and 1.751% after it, against 3% a rail. This time the
targets after the ECO read the ECO slice's own report, so the sum after
the ECO is a measured target and no longer put together by hand.

Flat timing, both modes and corners: +38.6 ps setup at SS and +8.1 ps hold
at FF before the ECO, +24.4 ps and +9.7 ps after it, with no failing
endpoint and every slice budget closed in all four instances (fabric in
601.6 and out 598.7 of 620 ps at worst before the ECO, 607.3 and 593.7
after it).

As before, the drc check ran the deck on 36 of the slice's 162 windows and
168 of the top's 840, the memories are black boxes in the GDS, and timing
near the memories, power and IR drop rest on the typical-only memory views
and 3 mW a memory, so they are estimates. The top's deck markers lie in the
same 15 stock classes as in 1.1 (125,061 before the ECO, 125,303 after it).

Hand-off
--------

In the same clone, ``make handoff handoff-eco`` then built all four
hand-off folders of the release in 2 minutes, and each passed its check,
with the fast view in the slow view's place caught. Each
``manifest.sha256`` equals that of handoff_7, built from the working runs.
The slice's GDS in its folder is ae9766c2bc12, as in releases 1.0 and 1.1.

CI (``.ci/run`` with an empty HOME on a clean clone) is recorded in the
README for the commit that records this release.
