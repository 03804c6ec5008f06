Top with port buffers everywhere, a new grid, and sign-off
==========================================================

The first routed top (``wqs_top_route_1.rst``) left two sign-off checks
open: drc, with 769 M6.W.2 and 117 V7.M7.EN.1 markers at the grid's stacked
vias from M5 to M8, and electrical, with 528 ports that reached a slice pin
without a buffer. This record covers the runs that closed both, and the
runs that the flat timing and the slice's new budgets called for.

Port buffers
------------

The fabric ports are wired straight over the slices' fabric pins, and the
top had rows only in the spine, 170 um away. The core now reaches to within
a row of the die edge, and ``flow/top/floorplan.tcl`` lays four short bands
of rows between each slice's fabric pins and the die edge (24.4 x 3.5 um,
6 um wider than the pins on each side, two rows clear of the slice). The
spine keeps the height for which its width was sized. ``buffer_ports`` now
buffers every port whose net does not already end at buffers only, and the
fabric ports' buffers are legalized into the bands: 998 input and 802
output buffers in the last run. Global placement left the bands empty.

Grid
----

A stacked via from M5 to M8 took the 1.6 um height of the M8 strap in its
M6 and M7 pads, and M6 and M7 may be no more than 640 nm wide across their
direction. Where an M5 strap ended inside an M8 strap, V6 and V7 got
different numbers of cuts (20 and 21, or 4 and 5), and the last V7 cut lay
outside the M7 pad. The M8 straps are now 0.62 um wide at a 4.32 um pitch,
the step of the slices' outline, at an offset that keeps them clear of the
ends of the slices' M5 pins (1.07 um inside each slice) and of the spine
straps that the in-flight macros cut. Every stacked via is then whole, with
eight cuts in each of V5, V6 and V7 (11,143 of them) and a 600 nm M6 pad.
A VDD and a VSS strap lie over each band, and a pair of M5 straps at each
end of a band feeds its rails. The spine's M5 straps stop at the spine rows,
clear of the client pins. The via definitions of the grid stage were read
before routing, and sign-off's drc confirmed them.

Runs
----

Each run went from the floorplan to the assembled GDS in about six
minutes on 4 threads (8 for detailed routing), with no congested gcell and
no router violation.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Run
     - Change
     - Extracted setup SS, hold FF (ps)
     - Sign-off setup, hold (ps)
     - Sign-off
   * - top_route_5
     - bands, port buffers, new grid (on slice_route_3)
     - +43.1, +8.4
     - +63.5, +8.1
     - top_signoff_3: only the two stale pending rows failed
   * - top_route_6
     - on slice_route_4's views
     - +74.8, +9.3
     - not run
     - flat timing: reset budget open
   * - top_route_7
     - a reset register for each slice (RTL)
     - +115.6, +8.5
     - +133.0, +8.7
     - top_signoff_4: PASS
   * - top_route_8
     - on slice_route_5's views
     - +36.3, +8.5
     - not run
     - flat timing: fabric output budget open
   * - top_route_9
     - fabric port nets held out of repair
     - +29.4, +8.6
     - +41.5, +8.7
     - top_signoff_5: PASS

In ``top_signoff_3`` electrical and drc passed, and failed only because
their pending rows had nothing left to hold, so the rows were removed. In
``top_route_8`` the repair at global route put six hold buffers after the
port buffer of ``fabric_s_data[58]``, which took the fabric output to
700.6 ps of the slice's 620 ps budget; its hold at FF is +22 ps without
them. The top's flow now holds the 1,040 nets from the slices' fabric pins
through the port buffers to the top's pins out of every repair after the
port buffers are placed.

Last run
--------

``top_signoff_5`` (``signoff run signoff/wqs_top.toml -j 8 --record``, about
19 minutes) ended in SIGNOFF PASS with 29 checks passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 168 of the die's 840 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS wqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - top_route_9
   * - setup at SS, hold at FF
     - +41.5 ps, +8.7 ps
   * - placed cells, cell area
     - 39,095, 6,338.5 um2
   * - clock buffers, hold buffers
     - 525, 7,862 (6,291 at the tree, 1,571 at global route)
   * - clock skew, skew at the port registers
     - 12.2 ps, 6.2 ps
   * - static drop, with the slice's
     - 1.53%, 2.02% (limit 3%)
   * - power at the workload (estimate)
     - 293.8 mW
   * - wire length
     - 347,579 um

The drc check ran the kit's deck on 168 of the 840 windows that it drew;
the other windows were not checked. The memories stay black boxes in the
GDS.

The picture of the routed top is ``runs/wqs_top_route.png``.
