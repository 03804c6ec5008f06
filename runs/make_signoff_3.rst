Sign-off from a clean checkout, before and after the late change
================================================================

A clean checkout of commit f799869, in a new folder on a replaced machine
with an empty build folder, an empty HOME and only the kit's and tools'
variables set, ran the whole of ``make signoff`` once::

   make -j2 signoff SIGNOFF_FLAGS=--record

It built both frozen levels to GDS, signed them off, ran the own checks,
then built the ECO on the routed slice, signed off the ECO slice and the
top on it, and ran the moved-cell target and flat timing after the ECO. It
started at 20:46 and ended at 23:21, so the whole run took 2 hours 35
minutes, and it exited 0::

   SIGNOFF PASS wqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS (slice and top), the swapped flops and the cut chain caught
   FOUR STATE PASS (RTL, routed slice, routed top), its three bad inputs caught
   flat timing: every slice budget is closed in all four instances
   targets: 14 passed, 0 open, 0 failed
   SIGNOFF PASS wqs_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqs_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   moved_cells: 32419 cell instances, 701 in the cone, 0 moved or removed outside it: 0.00%
   moved_cells: the shifted copy was caught
   flat timing: every slice budget is closed in all four instances  (after the ECO)

The record check is not applicable in a run that writes the record. The
frozen levels' figures came out equal to the rows that slice_signoff_6 and
top_signoff_7 had written, and the run added the rows of ``wqs_slice-eco``
and ``wqs_top-eco`` to ``runs/signoff.csv``.

Time by part:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Minutes
   * - both frozen levels to GDS, views and extraction
     - 11
   * - slice sign-off (slice_signoff_7)
     - 16
   * - top sign-off (top_signoff_8)
     - 42
   * - scan shift, four-state, flat timing, targets
     - 2
   * - ECO stage, from the patched RTL to extraction
     - 21
   * - ECO slice sign-off (slice_eco_signoff_2)
     - 19
   * - ECO top sign-off (top_eco_signoff_1)
     - 42
   * - moved cells and flat timing after the ECO
     - 1

The drc check takes most of each top run (2,490 s in top_signoff_8).

Same files as before
--------------------

Every file that was compared equals, byte for byte, the one of the staged
builds (sha256, first 12 digits):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - sha256, equal to
   * - slice synthesis netlist, routed DEF, SPEF, GDS
     - 611f7f531f14, b8c486854749, 9516e2e89169, ae9766c2bc12
       (make_signoff_2)
   * - slice slow view, mean register clock
     - 80898c9f6b88, 6bb5df34a7e4 (make_signoff_2)
   * - top synthesis netlist, global placement, tree DEF
     - 54a85961f565, a7d68175afed, 07cd754ba20b (make_signoff_2)
   * - top routed DEF, netlist, SPEF, GDS
     - c7123c8879cf, c32a818efae8, 2b2402b377b5, 190457c80953
       (make_signoff_2)
   * - flat timing summary
     - 85fa5caf2617, the figures of flat_timing_7
   * - ECO slice routed DEF
     - e336f7ab7b9b, both builds of ``runs/wqs_slice_eco_2.rst``

The other ECO files had not been hashed before. In this run they were:
patched synthesis 9a51f6cbadee, patch list b27754734a25, SPEF 84cc21666c5d,
GDS f0f516c96ebb, slow view 6a25658da563, the top's GDS with the ECO slice
1fdfa9026804, flat timing summary b8518dd52083.

Before and after the late change
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - After the ECO
   * - slice setup at SS, hold at FF
     - +84.5 ps, +8.7 ps
     - +34.1 ps, +7.9 ps
   * - slice cells placed, cell area
     - 29,817, 4,169.8 um2
     - 30,674, 4,242.7 um2
   * - slice cells at synthesis
     - 25,058
     - 25,128
   * - slice power at the workload
     - 61.35 mW
     - 61.69 mW
   * - slice static drop, VDD and VSS
     - 0.66%, 0.65%
     - 0.67%, 0.67%
   * - slice mean register clock, SS and FF
     - 250.5 ps, 152.4 ps
     - 245.2 ps, 148.3 ps
   * - top setup at SS, hold at FF
     - +37.1 ps, +9.5 ps
     - +37.1 ps, +9.5 ps
   * - top static drop, VDD and VSS
     - 1.68%, 1.26%
     - 1.68%, 1.26%
   * - power of the whole design
     - 294.1 mW
     - 295.6 mW
   * - cells in all levels
     - 126,507
     - 126,787
   * - flat setup at SS, hold at FF (func)
     - +29.8 ps, +10.2 ps
     - +24.4 ps, +10.2 ps
   * - flat TNS, every mode and corner
     - 0
     - 0
   * - worst slice register, flat, setup at SS and hold at FF
     - +71.9 ps, +10.4 ps
     - +24.4 ps, +11.0 ps
   * - worst use of the slice budgets (fabric in, fabric out, scan out)
     - 588.0, 596.6 of 620; 716.0 of 750 ps
     - 593.6, 591.4 of 620; 711.0 of 750 ps
   * - mutants caught, lines and branches covered
     - 29 of 30 and 20 of 20, 100%, 100%
     - the same at both levels

The ECO's frozen table passed with 0 changes of pins, pin order, outline
and placement. The check counted 1,558 cells added, 701 removed (each listed
under ``except``), none resized and none moved, and 22,993 nets rerouted.
The top's frozen table, started from the frozen top's routed netlist,
passed with 0 changes of ports, netlist, logic and clock tree.

The slice's worst setup path now lies in the ECO's cone and sets the flat
figure. Its registers are clocked 5.3 ps earlier at SS than the frozen
slice's, while the top still delays each slice's clock pin by the two
buffers chosen for the frozen slice. Flat timing includes that offset, and
every budget stays closed.

Not run or not checked
----------------------

- The drc check ran the deck on 36 of the slice's 162 windows and 168 of
  the top's 840, at both levels and before and after the ECO. The memories
  are black boxes in every GDS.
- Timing near the memories, power and IR drop rest on the typical-only
  memory views and 3 mW a memory, so they are estimates.
- The top's static drop is judged fed along every M9 strap.
- The ECO's incremental detailed route of 3,064 nets left 49 violations,
  so the stage routed every signal net again on its guides, which cleared
  them (0 violations). That is why the frozen check counts 22,993 nets
  rerouted. Cells and pins stayed in place, and the sign-off checks judge
  the new wires, but the slice's wiring outside the cone is not the frozen
  wiring. Holding the other wires was not tried.
- The ECO's mutant runs left the two survivors of the frozen sign-off: the
  next-pointer read enable stuck at 1, which reads only while the data is
  unused, and the fabric credit inverted in every slice, which cancels
  across the two slices of a column.

Hand-off and targets after the run
----------------------------------

In the same clone, ``make handoff handoff-eco`` (run handoff_3) built the
four hand-off folders from these layouts, and each passed its check and
caught the fast view put in the slow view's place. The targets that the
command does not measure were then run on the ECO slice in the frozen top
with the new ``make targets-eco``, which takes the two ECO sign-off
reports, and gave 14 passed, 0 open and 0 failed: SLVT 12.8% of the ECO
slice's cells and 10.7% of the whole design, and drops of 2.35% on VDD and
1.93% on VSS with both levels added. The targets script now takes a
variant's report, such as ``wqs_top-eco``, as a report of its level, and
still fails on the slice's report given for the top's (new bad input
``wrong_report``).
