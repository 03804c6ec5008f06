Sign-off from a clean checkout, frozen levels
=============================================

A clean checkout of commit 8421d83, in a new folder with its own build
folder, ran the steps of ``make signoff`` with an empty HOME and only the
kit's and tools' variables set. The layouts of both levels were built first
(``make -j2 signoff-layouts``, about 9 minutes), then the ECO's layout
stages, and then, after the clone was brought forward to commit 6f03531,
whose changes since 8421d83 touch only run records and the ECO top's copy
rule, the frozen levels' part of ``make signoff``: the slice's sign-off, the
top's sign-off and the own checks. No stage was built again by that pull,
since no input of a stage changed. This took 35 minutes::

   SIGNOFF PASS wqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS (slice and top), the swapped flops and the cut chain caught
   FOUR STATE PASS (RTL, routed slice, routed top), its three bad inputs caught
   flat timing: every slice budget is closed in all four instances
   targets: 14 passed, 0 open, 0 failed

Both levels passed the record check against ``runs/signoff.csv``, which
slice_signoff_6 and top_signoff_7 had written.

Every file that was compared is byte for byte the same as in the staged
build that those two runs judged (sha256, first 12 digits):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - File
     - Staged
     - Clean checkout
   * - slice synthesis netlist
     - 611f7f531f14
     - 611f7f531f14
   * - slice routed DEF, SPEF, GDS
     - b8c486854749, 9516e2e89169, ae9766c2bc12
     - the same
   * - slice slow view, mean register clock
     - 80898c9f6b88, 6bb5df34a7e4
     - the same
   * - top synthesis netlist
     - 54a85961f565
     - 54a85961f565
   * - top global placement, tree DEF
     - a7d68175afed, 07cd754ba20b
     - the same
   * - top routed DEF, netlist, SPEF, GDS
     - c7123c8879cf, c32a818efae8, 2b2402b377b5, 190457c80953
     - the same
   * - flat timing summary
     - flat_timing_7
     - identical file

The ECO's part of ``make signoff`` was not run in this clone, because the
ECO slice had failed its own sign-off in the staged build
(slice_eco_signoff_1). The two builds of the ECO stage, staged and in this
clone, gave different DEFs (37376837fd24 and 4cb85b6ed811), so the ECO
stage does not yet repeat.
