Flat timing after the budget and reset changes
==============================================

The first flat run (``flat_timing_1.rst``) left three of the slice's port
budgets open in functional mode: the fabric inputs (600.3 ps of 580) and the
scan pins (616.8 ps in and 673.1 ps out, of 500). We raised the fabric
budget to 620 ps and the functional scan budget to 750 ps, as
``doc/budgets.rst`` derives, and routed and signed off the slice again
(``slice_route_4``, ``slice_signoff_3``). The top routed on the new slice
views (``top_route_6``) then used 514.4 ps of the 500 ps reset budget at
``u_slice3``, because each slice's ``rst_n`` hung at the end of the top's
reset tree, four buffers and an inverter behind the reset register::

   reset_n$_DFF_P_/QN      445.2
   rebuffer29/Y            489.2
   load_slew11531/Y        557.0
   _15343_/Y               631.2
   rebuffer1726/Y          704.7
   rebuffer1728/Y          784.0   (26 loads)
   rebuffer1729/Y          856.2   (27 loads)
   u_slice3/rst_n          864.2

The top's RTL now gives each slice a reset register of its own, a copy of
the second stage of the reset pipeline, so the slices reset in the same
cycle as before. This run is on that top (``top_route_7``). The inputs were
these files (sha256, first 12 digits): the top's netlist ``2d5ff353b30b``
and SPEF ``edbf207fa757``, the slice's netlist ``12700725fb3d`` and SPEF
``41c9f8aa58fc``.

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
     - +60.4, +23.2
     - +60.4, +23.2
     - +115.6, +23.2
   * - func, FF
     - +333.5, +8.5
     - +162.9, +8.8
     - +333.6, +8.5
   * - shift, SS
     - +8,949.4, +23.2
     - +8,542.0, +23.2
     - +9,004.6, +23.2
   * - shift, FF
     - +9,222.5, +8.5
     - +8,727.9, +8.8
     - +9,222.6, +8.5
   * - sign-off (SS setup, FF hold)
     - not run (the command times the top on the slice's views)
     - +69.2, +8.9
     - +133.0, +8.7

TNS is 0 and no endpoint fails in any session. Flat, the worst setup path
is inside the slices and the worst hold path at FF is the top's own, so
hold inside the slices (+8.8 ps alone) is no worse flat.

Paths across the slices' edges
------------------------------

The worst over the four instances in functional mode: setup at SS +158.7 ps
(scan output of ``u_slice0``), hold at FF +22.4 ps (link output of
``u_slice2``). The fabric inputs meet setup by 238.4 ps and the reset by
806.3 ps.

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
     - 212.9 to 234.0, 129.8 to 145.1
     - 21.0, 15.3
     - 12.5, 9.7
   * - top alone
     - SS, FF
     - 3,676
     - 315.6 to 329.2, 190.6 to 201.2
     - 13.7, 10.6
     - 8.1, 5.7
   * - flat, top's ports
     - SS, FF
     - 4,228
     - 299.4 to 329.2, 184.3 to 201.2
     - 29.8, 16.9
     - 21.7, 11.1
   * - flat, each slice
     - SS, FF
     - 331
     - 298.0 to 326.1, 180.6 to 198.3
     - 21.0, 15.3
     - 12.5, 9.7

Every scope is within the bar of 55.6 ps. The slices' registers are clocked
7.5 to 14.6 ps before the top's mean at SS (306.5 to 313.6 against
321.1 ps), down from about 19.5 ps in the first run.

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
     - 162.3 (``u_slice0``)
     - 1,000
     - 162.3
   * - link, output
     - 500
     - 291.9 (``u_slice2``)
     - 1,000
     - 291.9
   * - reset, input
     - 500
     - 102.3 (``u_slice3``)
     - 1,000
     - 102.3
   * - fabric, input
     - 620
     - 593.8 (``u_slice0``)
     - 1,000
     - 538.8
   * - fabric, output
     - 620
     - 588.8 (``u_slice3``)
     - 1,000
     - 533.8
   * - scan, input
     - 750
     - 636.2 (``u_slice0``)
     - 1,000
     - 636.2
   * - scan, output
     - 750
     - 666.8 (``u_slice1``)
     - 1,000
     - 666.8

Every group closes in every instance in both modes. The tightest are the
fabric inputs, with 26.2 ps to spare. The worst figures are in
``constraints/wqs_slice_budgets.csv``.

Not run
-------

- The typical corner, and minimum delays outside the slices beyond the hold
  slack of the paths across their edges.
- The intermediate top (``top_route_6``) was timed flat but not signed off.
