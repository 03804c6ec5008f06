Release 1.5
===========

Release 1.5 is commit d2b3286. It carries the shift mode that times
``scan_en`` at both levels, flat timing judged on its own targets, the
targets' new rows for the top's hold buffers and SLVT share, and the ECO
stage in the layout flow's mode with its new ECO slice
(``runs/scan_enable_timing.rst``). The frozen slice and the top are the
layouts of release 1.4. A clean checkout of the commit, in a new folder
with an empty build folder, an empty HOME and only the kit's and tools'
variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

The run started at 20:07 and ended at 21:29 (1 hour 22 minutes), and make
reported no error. CI on the same commit (``.ci/run`` in another clean
checkout, empty HOME) shared the machine for its first 7 minutes and
passed.

::

   SIGNOFF PASS wqs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wqs_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT PASS (slice and top), FOUR STATE PASS (RTL, routed slice, routed top), bad inputs caught
   judge: 12 sessions, 184 rows, 0 failed
   targets: 16 passed, 1 open, 0 failed
   SIGNOFF PASS wqs_slice-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wqs_top-eco: 32 passed; not applicable: antenna, faults
   moved_cells: 32419 cell instances, 701 in the cone, 0 moved or removed outside it: 0.00%
   rerouted_nets: OPEN, 3.40% is over the limit of 3.00% and listed in signoff/pending
   cone_timing: eco setup slow outside the cone 9.6 ps, inside 25.9 ps; hold fast outside 10.0 ps, inside 32.8 ps
   judge: 12 sessions, 184 rows, 0 failed  (after the ECO)
   targets: 16 passed, 1 open, 0 failed  (after the ECO)

The open target is ``vt_top_release``, the top's SLVT share of 6.2%
against release 1.1's 5.8%, listed in ``signoff/pending``. Each report
says that it was a release run, and the record check compared each level's
figures with ``runs/signoff.csv``. The flat timing summaries before and
after the ECO and the budget table equal those of the working build
(flat_timing_11, flat_eco_6), and the checkout was clean after the run.

After the run, in the same checkout, ``make handoff handoff-eco`` built and
checked all four folders (rc 0, 1 minute), and ``make targets-check-fails``
caught every spoiled input, among them 20 more hold buffers (1,006) and the
pending list without ``vt_top_release``. The hand-off check also failed, as
it must, on a slice folder whose shift SDC held ``scan_en`` at 1 and on
one whose functional SDC left it free.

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
     - releases 1.0 to 1.4
   * - frozen slice, GDS
     - ae9766c2bc12
     - releases 1.0 to 1.4
   * - top, routed DEF
     - 114f70c222b9
     - release 1.4
   * - top, SPEF
     - f1966e41f7c0
     - release 1.4
   * - top, GDS
     - 816f701c6351
     - release 1.4
   * - ECO slice, routed DEF
     - 34b474466c4e
     - new (release 1.4: 42d041df0f52); eco_flow_3 in the working build
   * - ECO slice, SPEF
     - 52f7cdc31cd7
     - new; eco_flow_3
   * - ECO slice, GDS
     - f418c67b10b0
     - new (630d852c26e8); eco_flow_3
   * - top on the ECO slice, GDS
     - 94dfec9d2e24
     - new (3b24e9e93556); eco_flow_3

The ECO stage printed the same lines as eco_flow_3, among them::

   eco: routed setup -52.6 hold 8.9
   eco: net564 routed again, 383.2 um against 212.7 frozen
   eco: repaired setup 9.6 hold 8.9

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
     - +21.9, +9.3 ps
   * - endpoints timed, slice and top
     - 26,912 and 50,635
     - the same
   * - flat setup at SS, hold at FF, TNS
     - +31.0, +9.4 ps, 0
     - +9.5, +9.4 ps, 0
   * - flat paths from ``scan_en`` in shift, setup at SS, hold at FF
     - +8,935.5, +17.7 ps
     - +8,933.7, +17.7 ps
   * - ``scan_en`` at the slices' pins, worst, of 1,000 ps
     - 586.4 ps (``u_slice1``)
     - 583.9 ps (``u_slice1``)
   * - bump-fed drop of the top, VDD and VSS
     - 1.474%, 1.615%
     - 1.482%, 1.616%
   * - drop of the slice at the top's vias
     - 0.536%, 0.467%
     - 0.539%, 0.471%
   * - both added (make targets, targets-eco)
     - 2.010%, 2.082%
     - 2.021%, 2.086%
   * - M8.S.8 markers in the default draw, stock markers
     - 0, 107,426 in 14 rules
     - 0, 107,615 in 14 rules
   * - power at the workload
     - 292.64 mW
     - 294.24 mW
   * - slice routed cells, SLVT share
     - 29,817, 13.2%
     - 30,672, 12.9%
   * - top hold buffers
     - 986
     - the same layout

Failed or unchecked
-------------------

- The ECO's untouched-net target is missed, 965 of 28,361 (3.40%), and
  stays open, so the late change is not signed off in full.
- The top's SLVT share misses release 1.1's 5.8% and stays open.
- drc ran on 168 of the top's 840 windows and 36 of the slice's 162, in
  the default draw only.
