First whole sign-off of the slice
=================================

This is the first run of every check on the routed slice, from ``make
gds-slice`` on the committed floorplan: ``signoff run
signoff/wqs_slice.toml --out build/signoff/wqs_slice_full -j 8``. The
layout is the one of ``wqs_slice_route_1.rst``, which does not close, so
most failures below come from the crowded strip under the register files.
The run took 9 minutes. Its verdict is FAIL, with 19 checks passed.

Failures
--------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Finding
     - Cause
   * - routing
     - 21,122 router markers in 26 rule items (EOL keep-out on M4 4,082 and
       on M2 3,564, shorts on M2 3,344 and on M4 2,279, and more), and 6,068
       shorts in the trace, and no opens
     - the register-file column, see ``wqs_slice_route_1.rst``
   * - drc
     - 2,428 markers in five rules that stock blocks do not break (M4.S.2
       2,211, V4.S.1-2-3 160, M5.S.2 44, M2.S.6 9, M3.S.6 4), on 36 of the
       162 windows
     - 2,403 of them in the same strip (x 94 to 140 um, y under 20 um), the
       rest in the pin channel above it
   * - lvs
     - 103 shorts, VDD to VSS among them
     - the router's shorts
   * - slack
     - setup at SS in func mode -51.9 ps, 479 of 10,733 endpoints, TNS
       -6,587 ps, worst from ``u_flow_state.u_macro/rdata_out[40]`` to
       ``u_sched.queue[131].work[1]``
     - detours across the cut, while TT (+130.5 ps) and FF (+224.7 ps) pass
   * - electrical
     - slew at 65 pins at SS, 32 at TT and 19 at FF, worst 0.915 ns at a
       hold buffer's input against 0.32 ns
     - the same detours
   * - clocks
     - clock-pin slew 91.3 ps at TT against 60 ps, at
       ``u_sched.queue[84].weighted.credit[3]``
     - a leaf wire in the crowded strip with 29.6 ps of wire delay
   * - equiv, rtl
     - the scan outputs and the next state of all 4,953 registers differ
     - the configuration names no scan that the layout inserts
   * - record
     - ``runs/signoff.csv`` has no row for ``wqs_slice``
     - no run with ``--record`` yet

Hold passes at every corner, narrowly at FF (+0.4 ps, on the register behind
that slow clock pin). The port registers lie within 32.7 ps of the mean clock
arrival against 55.6 ps. Placement, grid, IR drop (0.96% against 1.0%),
power (62.2 mW, of which 54.1 mW is the memories), macros, the bench, the
gate simulation, coverage, mutants, crossings and the constraints pass.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - committed floorplan
     - register files in a row (row B)
   * - setup worst slack, SS, TT, FF (func)
     - -51.9, +130.5, +224.7 ps
     - +50.4, +281.3, +335.9 ps
   * - hold worst slack, SS, TT, FF
     - +21.4, +13.5, +0.4 ps
     - +26.9, +16.0, +8.1 ps
   * - mean clock arrival at the registers, SS, TT, FF
     - 264.7, 199.9, 162.9 ps
     - 227.3, 171.4, 140.0 ps
   * - clock skew, port skew
     - 64.6 ps, 32.7 ps
     - 19.2 ps, 12.8 ps
   * - clock-pin slew at TT
     - 91.3 ps
     - 24.7 ps
   * - router markers
     - 21,122
     - 101, all on M4 at the pins of the queue-state file
   * - cells placed, cell area, utilization
     - 34,233, 4,548 um2, 60.5%
     - 31,642, 4,375 um2, 59.2%
   * - signal wire
     - 283,090 um
     - 227,205 um

Row B was read with ``--only slack,electrical,clocks,routing,placement``
from a scratch configuration that names its files. Its electrical, slack
and clocks checks pass, and its 101 router markers lie at the pins of one
register file. With a copy of the register file's LEF whose supply stripes
stop short of the pins, the same outline routes with none
(``wqs_slice_route_1.rst``).

The SLVT share of the committed layout is 29.8%, against 35% at most. The
repair on the crowded global routes raised it from 8.9% after the clock
tree.

Proposed open rows
------------------

For ``signoff/pending``, while the floorplan is being changed::

    wqs_slice:routing     21,122 router markers and 6,068 shorts under the register-file column, whose stack two high leaves 735 tracks for 751 crossing nets (runs/wqs_slice_route_1.rst)
    wqs_slice:drc         2,428 markers in five rules, 2,403 of them in the crowded strip under the register files, with the routing row
    wqs_slice:lvs:shorts  103 shorts from the router's shorts under the register files, with the routing row
    wqs_slice:slack       setup -51.9 ps at SS (479 endpoints) from detours across the register-file column, +50.4 ps in row B
    wqs_slice:electrical  slew up to 0.915 ns against 0.32 ns at 65 pins, on detoured nets, none in row B
    wqs_slice:clocks      clock-pin slew 91.3 ps at TT against 60 ps on one leaf wire in the crowded strip, 24.7 ps in row B

The equiv and rtl failures are a gap in the configuration rather than an
open item. An entry such as the following should close them, and has not
been run::

    [[inserted]]
    hold = { scan_en = 0 }
    ports = ["scan_in*", "scan_out*"]
    stage = "layout"
    reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

The record check needs one run with ``--record`` and its row committed.
