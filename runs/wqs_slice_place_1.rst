Slice placement, first run
==========================

The slice was taken from the netlist of the first committed RTL (run 2 of
the first synthesis, 256 weighted queues) through the floorplan, global
placement, scan stitching, repair and detailed placement, and timed at the
SS corner in functional and shift mode. The picture is
``runs/wqs_slice_place.png``.

What was run
------------

- ``make ci-slice``, which runs ``place-slice``, ``report-slice``,
  ``check-floorplan-slice``, ``equiv-slice``, ``early-slice`` and
  ``early-top``, and ``make picture-slice``. The early runs used test
  configurations that include the locked limits and
  ``signoff/wqs_slice.impl.toml``, since the project's own configurations
  were not written yet.
- The whole flow from synthesis to the checks took about 5 minutes on
  4 threads.

Figures
-------

Timing is at SS with ideal clocks, scan flops, clock gates, 5% derates,
10% on the macros, 33 ps and 8 ps of uncertainty, and wires estimated from
the placement.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - die, core
     - 174.528 x 86.4 um, 172.368 x 84.24 um
   * - start utilization (synthesis cells and macros over the core)
     - 52.5%
   * - utilization after placement (cells, taps and macros)
     - 59%
   * - global placement overflow, legalized wire length
     - 0.0988, 245,182 um
   * - scan flops, chains
     - 5,390, four chains of 1,347 to 1,348
   * - setup WNS, TNS, failing ends (func)
     - -35.6 ps, -16,296 ps, 915
   * - hold worst slack (func, before the clock tree)
     - +23.1 ps
   * - setup and hold worst slack (shift)
     - +8,505.8 ps, +23.6 ps
   * - slew, capacitance and fanout violations
     - 0
   * - equivalence of the placed netlist to the RTL
     - proved, 8 macros compared at their pins
   * - early sign-off (lock, sdc, constrained, exceptions, taps)
     - passed, for the slice and for the top's netlist

The setup WNS is within the target of -55 ps.

Failing paths
-------------

913 of the 915 failing ends are the weighted queues' credit registers
(``u_sched.queue[q].weighted.credit[b]``), and the other two are the S1
same-queue compare registers ``u_pipe.s1_same_s2`` and ``s1_same_s3``. The
worst path, -35.6 ps, runs through 45 cells:

::

   u_list.free_count[4]/QN                         59.5
   free slot and queue work terms (11 cells)      290.5
   group pick search over 256 queues (16 cells)   834.2
   credit reload and decrement in u_sched         1084.8
   setup                                 required 1049.2

The cause is in the RTL. In one cycle the GDEQ pick in S0 takes the free
count from ``u_list``, to decide whether an ENQ ahead gets a slot and so
counts as work, searches the group for the next eligible queue, decides the
reload, and writes every queue's credit from the result. The S1 compare
registers end the same cone. Registering the "free slot left" flag in
``u_list`` one cycle earlier would take about 230 ps off the start of the
path, and moving the credit write to S1, with the decrement of the pick in
S1 folded into the next pick, would take about 250 ps off its end. The RTL
was not changed in this run.

Not run or open
---------------

- The clock tree, routing and sign-off were not run. Hold is repaired after
  the clock tree.
- The macros are timed by their typical Liberty with a 10% derate, so the
  figures that rest on them are estimates.
- The floorplan check and the early runs judge taps, macros, pins, chains,
  the grid's connection and the constraints. They do not judge routability,
  which only a global route shows.
