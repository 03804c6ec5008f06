Slice routing on the committed floorplan
========================================

The slice is routed from the clock tree of ``slice_cts_1`` with ``make
route-slice`` (8 threads): global routing on M2 to M5, repair of setup,
hold and slew on the global routes, detailed routing, the antenna check and
fillers. The run does not close. The cause is the floorplan. This record
shows how it was found and gives three trial outlines that route far better.

Where it fails
--------------

The first global route ended with 62 congested gcells. They all lie in the
strip below the register-file column, x from 103 to 126 um and y under
17 um. The detailed router then left 19,781 violations, 18,495 of
them in that strip, and the sign-off run found the same places
(``wqs_slice_signoff_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Committed floorplan
   * - congested gcells, first global route
     - 62
   * - the same after repair on the global routes
     - 206
   * - buffers added by repair on the global routes
     - 3,135, and 900 for hold
   * - setup worst slack on the global routes, slow
     - -277.2 ps, TNS -5,613.6 ps
   * - hold worst slack on the global routes, fast
     - -13.5 ps
   * - router violations left
     - 19,781

Cause
-----

The four register files stand two high in one column from y = 18.1 um to
the top of the core (67.2 um of the 84.24 um core height). The macros block
M1 to M4, and M5 runs north to south, so a net can cross the column from
west to east only on M2 and M4 in the 17 um below it. The global router
counted 735 tracks across that cut for 751 nets. Of the signal nets, 676
have pins on both sides: the descriptor banks' read and write data, the
scheduler's interface with the pipeline, and the links.

The column's only pin channel also holds the pins of all four register
files, about 840, and they leave it through the same strip. The crowded
place lies under the flow-state file, where the channel's nets and the
crossing nets meet.

Settings of the router cannot add tracks to that cut, so they were not
swept. Repair does not help either. The repair on the global routes ended at
+31.4 ps, and the detours of the next incremental route took setup to
-277.2 ps.

Trial outlines
--------------

The register files were placed in a row along the north edge, east of the
banks, in scratch copies of the floorplan, and the committed placement,
clock tree and routing scripts ran on each. The row is 53.4 um wide and
leaves 12.6 um at the spine side, and the cut below it is 50 um tall. The
netlist, core and pins are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - row A
     - row B
     - row C
   * - facing pairs, west to east
     - next0 and queue state, next1 and flow state
     - next0 and next1, queue state and flow state
     - as row B, second pair moved 64 nm east
   * - setup worst slack after placement
     - +57.5 ps
     - +51.8 ps
     - +58.4 ps
   * - hold buffers at the clock tree
     - 2,350
     - 1,940
     - 2,255
   * - congested gcells, first global route
     - 0
     - 0
     - 0
   * - setup and hold on the global routes (slow, fast)
     - +12.7 ps, +10.3 ps
     - +21.3 ps, +10.0 ps
     - +17.9 ps, +10.1 ps
   * - router violations left
     - 708
     - 101
     - 416

In row A each shared write-data and mask net of the two next-pointer files
runs from one pin channel to the other under the queue-state file. Row B
puts both next-pointer files in one channel, which keeps those nets short.

The violations that remain are faults of pin access at the pin columns of
the register files, on M4. In the kit's LEF of ``fakeregfile_128x64`` the M4 supply stripes end
24 nm from the signal pins, against 40 nm of M4 spacing, and a pin whose
height lies within a stripe's can be reached only by a via from M5. In row B
96 of the 101 violations lie at the pins of the queue-state file. Row C moved
that pair onto the same offset from the M3 and M5 tracks as the first pair,
and the violations moved to the pin columns of the two R0 files instead, so
the place of the macros on the tracks is not the whole cause.

To test the stripes as the cause, row B was given a run-time copy of the
LEF in which the M4 supply stripes run from 0.088 to 8.272 um in place of
0.048 to 8.312 um, 40 nm short at each end, and the copy was named under
``[[macro]]`` in a scratch sign-off configuration. The memory grid still
meets every stripe, since the M5 straps cross them inside the macro. Row B
then routed with no violation, and the sign-off command passed routing, drc,
lvs, macros, placement, grid, electrical, slack and clocks on it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure, sign-off command
     - row B with the LEF copy
   * - setup worst slack, SS, TT, FF (func)
     - +58.9, +301.4, +367.6 ps
   * - hold worst slack, SS, TT, FF
     - +16.5, +11.3, +5.8 ps
   * - mean clock arrival at SS, clock skew, port skew
     - 243.0 ps, 30.2 ps, 21.5 ps
   * - clock-pin slew
     - 24.7 ps
   * - router markers
     - 0
   * - cells placed, cell area, utilization
     - 31,528, 4,367 um2, 59.2%
   * - signal wire
     - 227,329 um

Proposal
--------

- The register files go in a row along the north edge beside the banks,
  with the two next-pointer files facing each other across one pin channel
  and the queue-state and flow-state files across the other (row B). This
  departs from the plan's stack two high, which the slice cannot route.
- The flow reads a run-time copy of the ``fakeregfile_128x64`` LEF under
  ``build/`` with the supply stripes 40 nm short at each end, and the
  sign-off configuration names it under ``[[macro]]``. The kit's macro has no
  layout, so its LEF is the whole of what the layout is checked against, and
  the copy moves no signal pin. Both changes touch the floorplan script and the
  kit's settings, which this run left as they are.

Not run or open
---------------

- The committed floorplan is unchanged, so ``make route-slice`` still ends
  with 19,781 violations, and the SPEF, the routed views and the top's
  ``slice-views`` fail at extraction on its shorts.
- Row B was read by the sign-off command for slack, electrical, clocks,
  placement and routing only (``wqs_slice_signoff_1.rst``), and row B with
  the LEF copy for those, drc, lvs, macros and grid. Rows A and C were not.
- Hold at FF comes out at +5.8 ps on row B with the LEF copy, from a flow
  margin of 10 ps. A block's hold reads 4 to 6 ps worse in flat timing at the
  top, so the margin may need to grow once the top is timed flat.
