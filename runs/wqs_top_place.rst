Top placement, first runs
=========================

The top was taken from its synthesized netlist through detailed placement,
with the slices as hardened blocks, and timed at the slow corner. The
floorplan, grid and stage scripts are those in ``flow/top/``, and the
floorplan is described in Top floorplan.

What was run
------------

- ``make synth-top`` for the netlist of the present top RTL (26,407 cells,
  9,143 flops, 4,562 um2, with ``wqs_slice`` as a black box).
- ``make slice-views`` on the slice's placed database (``3_place.odb``),
  one session a corner, from the slice's constraints less
  ``set_driving_cell``. These are placement-stage views: the slice had no
  clock tree and no routing, so its clock-to-output and setup figures are
  those of ideal clocks and estimated wires.
- The stages ``floorplan``, ``grid``, ``global_place``, ``detail_place`` and
  ``report_place`` (``make place-top report-top``), and
  ``make picture-top`` for ``runs/wqs_top_place.png``.

The stages ran from a copy of the tree in which ``scan_stitch`` takes the
number of the first chain, since the top's chains are 16 to 19. The
procedure in ``flow/scan.tcl`` does not take it yet, so ``make place-top``
stops at global placement until it does.

Figures
-------

Timing is at SS with ideal clocks, scan flops, clock gates, 5% derates,
10% on the in-flight macros, and 33 ps and 8 ps of uncertainty, in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die, core
     - 422.928 x 192.24 um, 414.288 x 183.6 um
   * - spine
     - 64.8 x 183.6 um
   * - spine utilization at the floorplan, after placement
     - 51.8%, 56.2%
   * - cells after placement (taps apart)
     - 28,301, of which 9,143 scan flops and 1,816 buffers
   * - setup WNS, TNS
     - +34.2 ps, 0
   * - setup WNS: spine, links, inputs, outputs, pass-through
     - +34.2, +465.7, +192.6, +300.3, +126.4 ps
   * - hold WNS, TNS (before the clock tree)
     - -6.4 ps, -6.4 ps
   * - global placement overflow, wire length
     - 0.0998, 283,746 um
   * - scan chains 16 to 19
     - 2,285 to 2,286 flops each

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Spine WNS
     - All WNS
     - All TNS
     - Die
   * - A: provisional abstract of the slice outline and pin plan, budget
       view, repair stops at the worst end
     - -16.8 ps
     - -100.7 ps
     - -1,462 ps
     - 414.3 um
   * - B: as A, repair closes the other ends
     - +19.6 ps
     - -100.5 ps
     - -1,372 ps
     - 414.3 um
   * - C: abstract of the slice floorplan, macros on the spine's centre line,
       budget view
     - +22.1 ps
     - -118.7 ps
     - -1,642 ps
     - 422.9 um
   * - D: views of the placed slice
     - +34.2 ps
     - +34.2 ps
     - 0
     - 422.9 um

The budget view gave each slice pin the slice's own port budget as its
setup or clock-to-output. A pin that passes straight through to the top's
ports (scan and fabric) then carries the budgets of both levels, and those
paths missed by up to 119 ps whatever the top did. Repair went after them
first, so in run A the top's own worst path stayed at -16.8 ps. With
``set_opt_config -close_reachable 1`` (run B) repair closed the reachable
ends, and the views of the placed slice (run D) removed the budget paths.

Between runs B and C the slice's floorplan set its link pins along the
whole of its spine side (4.6 to 85.6 um of 86.4). A macro standing against
the slice would have closed the M1 to M4 access of about 60 link pins, so
the macros moved to the spine's centre line, back to back, level with the
middle of their slice's link pins.

Worst path
----------

No end misses setup. The worst path, +34.2 ps, runs from the read pointer
of port 0's request FIFO to ``spine[1].u_request_arbiter.x1_answer``,
through 31 gates and 1,015 ps of arrival:

::

   client[0].u_client_port.read_pointer[0]/QN         58.5
   FIFO head select and decode (19 gates)             641.7
   spine[1].u_request_arbiter, X1 decision (12 gates) 1014.9
   setup                                              required 1049.1

The cause is in the RTL. The X1 decision of each slice starts from the
request FIFOs' read pointers: the head entry is selected by the pointer and
decoded (target slice, opcode) before the round robin over the eight ports,
the credit and answer-room checks and the tag reservation, all in one cycle.
Keeping each FIFO head's target slice and operation class in a register
written at enqueue would take most of the 580 ps of head select and decode
off this path. It meets at placement with ideal clocks, but with 34 ps left
it has little room for the clock tree's skew. The same kind of path missed
by 16.8 ps in run A, before the repair could reach it.

The hold miss is ``rst_n`` into the first reset register, whose minimum
input delay is 0. Hold is repaired after the clock tree.

Not run or open
---------------

- The clock tree, routing and sign-off were not run. Timing is that of a
  placement with ideal clocks and placement-stage views of the slice.
- The top RTL was still changing. The cell count of the netlist (26,407)
  is well above the planned 16,000 and, with 28,301 after placement, near
  the limit of 32,000 before the clock tree and hold buffers.
- The top's cell area puts the spine at 64.8 um rather than about 52 um,
  and the die at 422.9 x 192.2 um rather than about 396 x 188 um.
- ``make place-top`` needs the chain offset in ``scan_stitch``.
