Flat timing after the budget, reset and port changes
====================================================

The first flat run (``flat_timing_1.rst``) left three of the slice's port
budgets open in functional mode: the fabric inputs (600.3 ps of 580) and the
scan pins (616.8 ps in and 673.1 ps out, of 500). The fabric budget was
raised to 620 ps and the functional scan budget to 750 ps, as
``doc/budgets.rst`` derives, and the slice and then the top were routed
again. Three more flat runs followed, each of which called for one change.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Layouts
     - Finding
     - Change
   * - slice on the new budgets, top on its views
     - ``func slow u_slice3 reset input +514.4 500 open``. Each slice's
       ``rst_n`` hung at the end of the top's reset tree, four buffers and
       an inverter behind the reset register (arrival 864.2 ps at SS).
     - the top's RTL gives each slice a reset register of its own, a copy
       of the second stage, so the slices leave reset in the same cycle
   * - same slice, top with the reset registers
     - every budget closed, flat setup +60.4 ps; but the slice's routed
       cells were 19.6% SLVT (3.3% before), because ``scan_en`` had taken
       the 750 ps of the chains and its tree to every flop was built in SLVT
     - ``scan_en`` keeps the links' 500 ps, and the slice is routed again
       (2.8% SLVT)
   * - slice with that change, top on its views
     - ``fabric-output ... 700.6 u_slice2``. Repair at global route put six
       hold buffers after the port buffer of ``fabric_s_data[58]``, whose
       hold at FF is +22 ps without them
     - the top's flow holds the 1,040 nets from the slices' fabric pins
       through the port buffers to the pins out of repair after the port
       buffers are placed

This record gives the last run, on the layouts that were signed off
(``slice_signoff_4``, ``top_signoff_5``). The inputs were these files
(sha256, first 12 digits): the top's netlist ``f35bdfef42b3`` and SPEF
``2da8962766fd``, the slice's netlist ``d7cb8f302d42`` and SPEF
``d2d07a2cb5fc``.

Slack
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Flat, setup and hold (ps)
     - Slice alone (ps)
     - Top alone (ps)
   * - func, SS
     - +29.4, +22.7
     - +38.7, +22.7
     - +29.4, +25.6
   * - func, FF
     - +323.2, +6.7
     - +185.5, +6.7
     - +331.1, +8.6
   * - shift, SS
     - +8,918.4, +22.7
     - +8,551.1, +22.7
     - +8,925.3, +25.6
   * - shift, FF
     - +9,212.2, +6.7
     - +8,759.1, +6.7
     - +9,220.1, +8.6

TNS is 0 and no endpoint fails in any session. The worst flat setup path is
the top's own, from ``spine[3].u_request_arbiter.x1_port[2]`` to
``spine[0].u_request_arbiter.x1_answer``, with the slack of the top alone.
The worst flat hold path at FF is inside the slices, with the slice's own
+6.7 ps, so hold inside a slice is no worse flat than alone. The sign-off
command's figures, from its own extraction, are in the runs table.

Across the slices' edges the worst setup slack at SS is +116.8 ps (scan
output of ``u_slice0``) and the worst hold slack at FF +24.3 ps (link output
of ``u_slice3``). The fabric inputs meet setup by 226.8 ps.

Clock arrival at the port registers
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 24 12 12

   * - Scope
     - Corner
     - Registers
     - Min to max (ps)
     - Spread (ps)
     - Farthest from the reference (ps)
   * - slice alone
     - SS, FF
     - 331
     - 261.0 to 296.4, 163.5 to 178.9
     - 35.4, 15.3
     - 25.2, 10.5
   * - top alone
     - SS, FF
     - 3,676
     - 384.7 to 395.4, 240.6 to 248.6
     - 10.7, 8.0
     - 6.6, 5.2
   * - flat, top's ports
     - SS, FF
     - 4,228
     - 353.9 to 395.4, 222.2 to 248.6
     - 41.5, 26.4
     - 34.9, 21.2
   * - flat, each slice
     - SS, FF
     - 331
     - 353.7 to 395.1, 222.1 to 242.2
     - 35.4, 15.3
     - 25.2, 10.5

Every scope is within the bar of 55.6 ps (5% of the period). The slices'
registers are clocked 18.9 to 25.0 ps before the top's mean at SS (363.8 to
369.9 against 388.8 ps).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 14 14

   * - Group
     - Budget, func (ps)
     - Used, func, worst (ps)
     - Budget, shift (ps)
     - Used, shift (ps)
   * - link, input
     - 500
     - 194.1 (``u_slice2``)
     - 1,000
     - 194.1
   * - link, output
     - 500
     - 280.8 (``u_slice3``)
     - 1,000
     - 280.8
   * - reset, input
     - 500
     - 115.1 (``u_slice2``)
     - 1,000
     - 115.1
   * - fabric, input
     - 620
     - 605.9 (``u_slice0``)
     - 1,000
     - 550.9
   * - fabric, output
     - 620
     - 576.6 (``u_slice3``)
     - 1,000
     - 521.6
   * - scan, input
     - 750
     - 652.4 (``u_slice1``)
     - 1,000
     - 652.4
   * - scan, output
     - 750
     - 672.2 (``u_slice0``)
     - 1,000
     - 672.2
   * - scan enable, input
     - 500
     - no path (held in both modes)
     - 1,000
     - no path

Every group closes in every instance in both modes. The tightest are the
fabric inputs, with 14.1 ps to spare. The worst figures are in
``constraints/wqs_slice_budgets.csv``.

Not run
-------

- The typical corner, and minimum delays outside the slices beyond the hold
  slack of the paths across their edges.
- The intermediate layouts of the table above were timed flat but not all
  signed off.
