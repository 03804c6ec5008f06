Slice placement after the pick path change
==========================================

The second placement met timing only with SLVT cells along the GDEQ pick
(34.3% SLVT against the 35% limit), which left no room for the clock tree
and hold repair. The worst path ran from the free count and the S1 queue
register through the work terms and the 256-queue search to the credit
registers of every weighted queue.

Change
------

Two changes in the RTL take the two ends off that path:

- ``slice_list`` now registers the "free list empty" and "one slot left"
  flags of the operation in S1 one cycle early, from the free count and the
  S1 result of the cycle before, so the pick's fold-in starts from a flop.
- ``slice_sched`` takes the picked queue's credit one cycle after the pick,
  from a registered pick. Until then the next pick sees that credit less the
  pending decrement, so back-to-back GDEQs on one group see exactly the
  credits they saw before. The group reload now uses its own "any queue
  eligible" term over the 256 queues, in parallel with the search.

The behaviour at the link is unchanged. A scratch comparison of the old and
new slice over 6,000,000 random operations in four traffic kinds (mixed, a
full slice, GDEQ bursts on one group with weight writes, fill and drain)
showed no difference in any cycle, and it did show differences for two
planted faults. The bench passes its eleven runs with the same figures, and
the placed netlist is proved equal to the new RTL.

Figures
-------

``make synth-slice place-slice report-slice check-floorplan-slice equiv-slice``
on 4 threads, same outline as the second placement.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Second placement
     - This run
   * - synthesized cells, flops, area
     - 25,890, 4,942, 3,394 um2
     - 25,125, 4,953, 3,297 um2
   * - start utilization (outline kept)
     - 51.8%
     - 51.1%
   * - cells after placement
     - 34,511
     - 31,723
   * - SLVT share after placement
     - 34.3%
     - 18.9%
   * - global placement overflow
     - 0.0965
     - 0.0975
   * - setup worst slack, TNS (func)
     - +25.9 ps, 0
     - +67.7 ps, 0
   * - hold worst slack (func, ideal clocks)
     - +11.0 ps
     - +21.0 ps
   * - setup and hold worst slack (shift)
     - +8,610.3 ps, +11.1 ps
     - +8,633.9 ps, +21.0 ps

The worst path now runs from the S0 group bits through the search to the S1
same-queue compare register ``u_pipe.s1_same_s3`` (+67.7 ps), followed by
``s1_same_s2`` (+74.0 ps), the queue-state read address (+80.8 ps) and the
groups' last-pick registers (+83.5 ps).

Not run or open
---------------

- The outline stays the one fixed at the first synthesis with 192 weighted
  queues, so the start utilization is now 51.1%.
- Clock tree, routing and sign-off were not run; the macros are timed by
  their typical Liberty, so these figures are estimates.
- The top was placed again on the new slice views (``make slice-views
  place-top report-top``): setup worst slack +54.4 ps with TNS 0, hold
  -4.4 ps on ``rst_n`` before the clock tree, global placement overflow
  0.0997, the same die of 414.288 x 192.24 um.
