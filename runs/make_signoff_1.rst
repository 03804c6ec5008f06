Sign-off from a clean checkout
==============================

A clean checkout of commit f15ef5c, with an empty HOME and only the kit's
and tools' variables set, ran ``make signoff``. It built both levels from
the RTL to GDS, ran the sign-off command on the slice and then on the top,
and then the scan shift and four-state runs, flat timing and the target
checks. It took 29 minutes 48 seconds and every step passed::

   SIGNOFF PASS wqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS wqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS (slice, 4 chains), SCAN SHIFT PASS (top, 20 chains)
   FOUR STATE PASS (RTL), FOUR STATE PASS (routed slice), bad inputs caught
   targets: 14 passed, 0 open, 0 failed

Both levels also passed the record check, so their figures lie within 2%
of ``runs/signoff.csv``.

The slice came out identical to the staged build (slice_route_5), netlist
and SPEF alike. The top did not: its synthesized netlist, floorplan and grid
are identical, but global placement diverges from iteration 80, the first
timing-driven one, and the layout differs from there on. The cause was not
found. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clean checkout
     - Staged (top_signoff_5)
   * - top setup at SS, hold at FF
     - +49.2 ps, +8.6 ps
     - +41.5 ps, +8.7 ps
   * - power (estimate)
     - 294.2 mW
     - 293.8 mW
   * - flat setup at SS, hold at FF
     - +33.1 ps, +6.7 ps
     - +29.4 ps, +6.7 ps
   * - fabric inputs, worst budget used
     - 603.3 of 620 ps
     - 605.9 of 620 ps
   * - scan outputs, worst budget used
     - 692.8 of 750 ps
     - 672.2 of 750 ps

Every slice budget closed in all four instances here too.
``constraints/wqs_slice_budgets.csv`` in the repository keeps the staged
run's figures.
