Routing the ECO with the untouched wires in place
=================================================

The ECO stage now routes only the nets that the patch touches, and the
untouched nets keep their frozen wires except where the router needs a
track. There is no fallback that routes the slice again: a stage that leaves
a violation fails. Every trial below ran the whole ECO layout stage on the
frozen routed slice at four threads, three trials side by side. The counts
of untouched nets come from ``flow/eco/rerouted_nets.py`` against the frozen
DEF, with the 28,361 untouched signal nets of ``runs/wqs_slice_eco_3.rst``.
Timing is that of the slice's extraction step on the trial's layout (setup
at SS, hold at FF, the ``func`` mode).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 14 14 12

   * - Run
     - Change
     - router violations
     - untouched nets moved
     - setup, hold (ps)
     - clock nets moved
   * - eco_incremental_0
     - as in release 1.2, before its second route
     - 49
     - 2,110 (7.44%)
     - refused
     - not counted
   * - eco_route_0
     - the same, stopped after the first two iterations
     - 1,167
     - 1,858 (6.55%)
     - -
     - -
   * - eco_route_1
     - touched nets that only gained pins keep their wires (152 nets)
     - 33
     - 2,083 (7.34%)
     - -
     - -
   * - eco_route_3
     - as eco_route_1, untouched nets marked do-not-touch
     - 25
     - 2,092 (7.38%)
     - -
     - -
   * - eco_route_2
     - as eco_route_1, untouched nets routed first and giving way last
     - 0
     - 1,017 (3.59%)
     - -92.4, +11.0
     - 19
   * - eco_route_4
     - as eco_route_2, new cells padded by 2 sites
     - 0
     - 991 (3.49%)
     - +9.4, +11.1
     - 11
   * - eco_route_5
     - as eco_route_2, global route without its congestion rounds
     - 0
     - 904 (3.19%)
     - -172.1, +11.0
     - 17
   * - eco_route_7
     - as eco_route_4, padded by 3 sites
     - 0
     - 995 (3.51%)
     - -41.2, +11.0
     - 20
   * - eco_route_8
     - as eco_route_4, density 0.6
     - 0
     - 984 (3.47%)
     - -11.5, +11.0
     - 13
   * - eco_route_6
     - as eco_route_4, every touched net keeps its wire (1,463 nets)
     - 0
     - 698 (2.46%)
     - -3.9, +10.9
     - 13
   * - eco_route_9
     - as eco_route_6, repair on global routes to 20 ps
     - 0
     - 1,090 (3.84%)
     - -35.5, +11.0
     - 17
   * - eco_route_10
     - as eco_route_6, repair on global routes to 40 ps
     - 0
     - 1,047 (3.69%)
     - +59.9, +10.9
     - 19
   * - eco_route_11
     - as eco_route_6, repair of the routed layout to 15 ps
     - 0
     - 856 (3.02%)
     - +39.6, +10.9
     - 15
   * - eco_route_12
     - as eco_route_6, repair of the routed layout to 30 ps
     - 0
     - 937 (3.30%)
     - +42.9, +11.1
     - 17
   * - eco_route_13
     - as eco_route_6, repair of the routed layout to 10 ps
     - 0
     - 867 (3.06%)
     - +51.2, +11.0
     - not counted
   * - eco_route_14
     - as eco_route_6, repair of the routed layout to 5 ps
     - 2 (stage failed after 44 min)
     - -
     - -
     - -

Two global-route trials came first: padding by 1 site left 23 overflowed
edges and padding by 2 left 8, against 15 (eco_global_1, eco_global_2), and
repair without pin swaps, which keeps the cones, cost setup of -97.3 ps at
global route and was stopped there (eco_global_4). Keeping the wires does
not change the global route, which does not look at them (eco_global_3).
Adding the clock nets to the nets that give way last changed nothing on
eco_route_2, which already treats them so.

What moved the counts
---------------------

- Most moves come from the first pass. With touched nets routed from
  nothing, the first iteration met the frozen wires in 5,909 places, and
  after two iterations 1,858 untouched nets had already moved. Keeping the
  wires of all 1,463 touched nets that still had one cut that to 698. The
  global route takes off the parts that its new guides leave (360 nets on
  eco_route_6), so no wire runs on to a removed pin. The router's wiring
  check finds no dead end, open or ring on eco_route_6, and extraction is
  clean.
- Letting the untouched nets give way last halved the moves (2,083 to
  1,017). Marking them do-not-touch did nothing in detailed routing.
- Padding by 2 sites removed half of the overflowed edges and the timing
  loss of eco_route_2. Padding by 3 or a lower density moved the new cells
  farther from their neighbours and cost setup.
- Every repair adds nets to route, and each second route moves more
  untouched nets. Repair on global routes overshoots, because the global
  estimate of the ECO's paths is 15 ps more pessimistic than extraction.
  Repair of the routed layout needs the fewest changes.

eco_route_6 misses setup by 3.9 ps on the flow-state read address, outside
the cone: the frozen drivers of the queue select now carry the new cones'
pins as well (``_15165_``, an INVx4, 28.3 fF and 148.7 ps). The frozen cells
may not change, so the repair buffers the new loads off those nets.

Holding the repair to cells of the same footprint (eco_route_16) gave a
layout byte for byte that of eco_route_11: the option changed none of the
repair's choices here, and the reason was not traced.

Chosen
------

The stage keeps the wires of every touched net, pads the new cells by 2
sites, lets the untouched nets give way last, and repairs the routed
layout to 15 ps with the frozen cells and the untouched nets held. The
script with these settings fixed (eco_route_15) gave a final DEF byte for
byte that of eco_route_11, and so did ``make eco-slice`` in the working
build (sha256 28b948fb2689), with the same lists of cells and nets;
eco_route_6 repeated byte for byte too.

It misses the target by 5 nets: 856 untouched nets moved, 3.02% against
3%. The limit is the repair. Without it 698 nets move (2.46%), but setup
misses by 3.9 ps. The repair inserts 96 buffers and resizes 395 new cells, and
takes the wires off the 65 nets that it changed, and the second route,
which connects those nets and the resized cells again, moves 158 more
untouched nets. Repairing to less margin did not move fewer (867 at 10 ps),
and at 5 ps the second route did not close. Each moved net keeps most of its
wire, and ``make eco-rerouted`` names every one.

Timing inside and outside the cone
----------------------------------

``make eco-cone-timing`` gives the worst setup at SS and hold at FF of the
541 register inputs that the patch rebuilds (inside) and of every other
endpoint (outside), each layout with its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - setup inside
     - setup outside
     - hold inside
     - hold outside
   * - frozen slice
     - +141.2 ps
     - +71.9 ps
     - +32.7 ps
     - +9.7 ps
   * - ECO of release 1.2 (every net routed again)
     - +81.3 ps
     - +24.4 ps
     - +32.5 ps
     - +9.6 ps
   * - ECO of eco_route_15
     - +39.6 ps
     - +55.9 ps
     - +32.7 ps
     - +9.9 ps

The worst path outside the cone is the flow-state read address in every
layout. It keeps 16 ps less than frozen because its frozen drivers carry
the new cones' pins; in 1.2 it had lost 47.5 ps.

Not checked in these trials: the whole sign-off, flat timing and the other
targets, which the release runs.
