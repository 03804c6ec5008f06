Flat timing of the top with its four slices, first run
======================================================

The routed top was timed flat, with the four routed slices read from their
own netlist and SPEF, and beside it each level alone from the same files.
``make flat-timing`` runs one session for each level (flat, slice, top),
mode (func, shift) and corner (SS, FF), each with that corner's Liberty
alone and 4 threads. The twelve sessions took about 30 s one after another,
and a flat session needs under 1 GB.

What was run
------------

The flat session links ``build/wqs_slice/6_final.v`` and
``build/wqs_top/6_final.v``, reads the top's SPEF and the slice's SPEF once
for each instance below its name, and times with ``constraints/wqs_top.sdc``
and the memory derates of ``constraints/wqs_slice.sdc``. The slice alone is
timed with its own constraints, and the top alone with the slice's timing
view of the corner. The inputs were the layouts in ``build`` at the time of
the run, with these hashes (sha256, first 12 digits).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Hash
   * - ``build/wqs_top/6_final.v``
     - 49fe335ac971
   * - ``build/wqs_top/6_final.spef``
     - 361111143ad7
   * - ``build/wqs_slice/6_final.v``
     - ed753d27c193
   * - ``build/wqs_slice/6_final.spef``
     - 7a984828799e

The top was routed again during this work. This layout has port buffers on
the fabric ports, which the one of ``wqs_top_route_1.rst`` did not have.
Its sign-off has not been run, so the top's sign-off figures below belong to
the earlier layout.

Slack
-----

Every session has zero TNS and no failing endpoint. The levels alone are
timed from the same SPEF files as the flat run. The sign-off extracts its
own parasitics, which is why its figures differ from ours.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Flat, setup and hold (ps)
     - Slice alone (ps)
     - Top alone (ps)
   * - func, SS
     - +20.3, +16.5
     - +20.3, +16.5
     - +43.1, +27.0
   * - func, FF
     - +220.1, +7.5
     - +220.1, +7.5
     - +289.6, +8.4
   * - shift, SS
     - +8,909.3, +16.5
     - +8,556.0, +16.5
     - +8,932.1, +27.0
   * - shift, FF
     - +9,109.1, +7.5
     - +8,749.1, +7.5
     - +9,178.6, +8.4
   * - sign-off (SS setup, FF hold)
     - not run
     - +30.8, +7.2
     - +91.6, +7.7 (earlier layout)

The worst setup path at SS is inside each slice, from
``u_pipe.s1_queue[4]`` to ``u_pipe.s1_same_s3``, and the worst hold path at
FF is the scan path from ``u_sched.queue[6].weighted.credit[1]`` to
``u_sched.queue[52].weighted.weight[0]``. Both have the slack that they
have in the slice alone. Hold inside a slice was expected to lose a few ps
flat, but the worst hold path gives +7.4563 ps in both runs. Launch and
capture share the slice's tree down to its first buffer. That buffer sees
a slew of 11.8 ps from the top's leaf buffer against 6.9 ps from the
slice's port alone, and gives 10.5 ps at its output in both. The top's own
registers keep the slack of the top alone in every mode and corner
(+43.1 ps setup at SS, +8.4 ps hold at FF).

Paths across the slices' edges
------------------------------

Worst slack over the four instances, setup at SS and hold at FF, in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - link, input
     - +666.5 (``u_slice0``)
     - +55.3 (``u_slice0``)
   * - link, output
     - +584.7 (``u_slice0``)
     - +22.4 (``u_slice0``)
   * - reset, input
     - +520.9 (``u_slice2``)
     - +138.2 (``u_slice1``)
   * - fabric, input
     - +247.6 (``u_slice0``)
     - +25.0 (``u_slice1``)
   * - fabric, output
     - +269.8 (``u_slice1``)
     - +39.6 (``u_slice2``)
   * - scan, input
     - +243.9 (``u_slice0``)
     - +40.4 (``u_slice3``)
   * - scan, output
     - +111.7 (``u_slice0``)
     - +114.1 (``u_slice3``)

Clock arrival at the port registers
-----------------------------------

A register's arrival is the midpoint of its early and late clock. The
reference is the mean that the scope's port budgets count from, the
scope's own registers for the levels alone and for each instance, and the
top's own registers for the top's ports in the flat run. The bar is 55.6 ps
in functional mode (5% of the period, which is more than 30 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 22 10 13 13

   * - Scope
     - Corner
     - Registers
     - Min to max (ps)
     - Spread (ps)
     - Reference (ps)
     - Farthest (ps)
   * - slice alone
     - SS
     - 330
     - 220.1 to 244.7
     - 24.6
     - 227.9
     - 16.9
   * - slice alone
     - FF
     - 330
     - 132.9 to 150.0
     - 17.1
     - 137.7
     - 12.3
   * - top alone
     - SS
     - 3,676
     - 338.2 to 350.1
     - 11.9
     - 342.2
     - 7.9
   * - top alone
     - FF
     - 3,676
     - 196.0 to 204.0
     - 8.0
     - 199.4
     - 4.5
   * - flat, top's ports
     - SS
     - 4,228
     - 314.7 to 350.1
     - 35.4
     - 342.2
     - 27.5
   * - flat, top's ports
     - FF
     - 4,228
     - 188.6 to 205.3
     - 16.7
     - 199.4
     - 10.9
   * - flat, each slice
     - SS
     - 330
     - 314.7 to 339.7
     - 24.6
     - 322.4 to 322.9
     - 16.9
   * - flat, each slice
     - FF
     - 330
     - 187.8 to 205.8
     - 17.1
     - 192.6 to 193.5
     - 12.3

Every scope is within its bar. Flat, the top's ports reach 552 registers
inside the slices, 520 of them in the fabric feedthrough, and these arrive
up to 27.5 ps before the top's mean at SS.
The slices' registers as a whole are clocked 19.3 to 19.8 ps before the
top's at SS and 5.9 to 6.8 ps before at FF.

Budgets
-------

The budgets are measured as ``doc/budgets.rst`` describes, at SS, and the
worst instance of each group is written to
``constraints/wqs_slice_budgets.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Group
     - Budget, func (ps)
     - Used, func (ps)
     - Budget, shift (ps)
     - Used, shift (ps)
     - Result
   * - link, input
     - 500
     - 172.7
     - 1,000
     - 172.7
     - closed
   * - link, output
     - 500
     - 282.7
     - 1,000
     - 282.7
     - closed
   * - reset, input
     - 500
     - 384.9
     - 1,000
     - 384.9
     - closed
   * - fabric, input
     - 580
     - 600.3
     - 1,000
     - 545.3
     - open in func by 20.3
   * - fabric, output
     - 580
     - 577.3
     - 1,000
     - 522.3
     - closed
   * - scan, input
     - 500
     - 616.8
     - 1,000
     - 616.8
     - open in func by 116.8
   * - scan, output
     - 500
     - 673.1
     - 1,000
     - 673.1
     - open in func by 173.1

On the top routed before this one, without port buffers on the fabric
ports, the same method gave 580.4 ps for the fabric inputs.

The top's ports
---------------

The top's constraints take their port reference from the register nearest
the mean clock arrival, and in a flat session that mean would take in the
slices' 19,844 registers. In our first runs, on the earlier top layout, it
moved the mean that every top port counts from 13.1 ps earlier at SS and
5.0 ps at FF. That showed as a flat hold of +5.9 ps at FF from
``client_req_data[475]``, where the top alone has +10.3 ps on the same
path. The flat session now keeps the top's
reference at the top's own registers, as the top's sign-off does, and picks
the same register as the top alone (``client[4].u_client_port.entry[3]
.data[43]`` at SS).

Checks of the flow
------------------

Each of these bad inputs stopped ``make`` with a non-zero exit.

- A slice folder without netlist (``SLICE_DIR=build/flat/bad/none``)
  stopped at the input check with ``build/flat/bad/none/6_final.v is
  missing``.
- A slice SPEF without every tenth net stopped the flat session with
  ``12500 loaded drivers not annotated``.
- A slice netlist whose module was renamed stopped the flat session with
  ``the netlists use cells that nothing defines``, where the link would
  otherwise have left the slices as empty boxes.

On the real inputs every session has 376 (flat), 69 (slice) or 100 (top)
drivers without parasitics, and none of them has a load. They are spare
full-adder outputs and unread memory data bits. Every one of the 28,991
registers has a clock arrival, so the clock reaches all four slices.

Not run
-------

- The typical corner. Budgets are judged at SS and hold at FF.
- Minimum delays outside the slices, beyond the hold slack of the paths
  across their edges.
- The sign-off of the newly routed top.
