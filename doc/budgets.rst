Slice outline and budgets
=========================

The slice is hardened once and placed four times, so its outline and its port
budgets must hold in every position that the top gives it. This note derives
both. The constraints that carry the budgets are in
``constraints/wqs_slice.sdc``, and the limits that the sign-off holds them to
are the ``[[timing.port]]`` entries of ``signoff/wqs_slice.impl.toml``.

Outline
-------

We size the core at 52% starting utilization, counting the standard cells of
the first synthesis and the eight macros over the core. The first synthesis
of the slice gave these areas.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - WEIGHTED_QUEUES 256
     - WEIGHTED_QUEUES 192
     - Unit
   * - standard cells
     - 3,746.6
     - 3,617.8
     - um2
   * - macros (4 x 16.72 x 42, 4 x 8.36 x 33.6)
     - 3,932.5
     - 3,932.5
     - um2
   * - core at 52%
     - 14,768
     - 14,520
     - um2

WEIGHTED_QUEUES is set to 192, the value that comes nearest the planned
25,000 cells (25,890 cells against 28,193 at 256). The core is
168.048 x 84.24 um (3,112 sites, 312 rows), which is 14,156 um2 and about
2:1, and it gives 51.8% at 192 weighted queues. The 84.24 um height of the
plan is kept, because two slices and the 12 um channel must fit the die's
height, and the rest is taken in width. A margin of 1.08 um on every side
holds the pins, so the die is 170.208 x 86.4 um. Both die sizes are
multiples of the top's placement steps (0.432 um in x, 2.16 um in y).

The slice master has its spine side on the east. From west to east the core
holds the following.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Part
     - Core x (um)
     - Contents
   * - feedthrough corridor
     - 0 to 15.12
     - fabric pins and registers, no macros
   * - descriptor banks
     - 15.12 to 102.0
     - two facing pairs along the north edge, 10 um pin channels, backs abutting
   * - register files
     - 102.0 to 155.44
     - two facing pairs in a row along the north edge, 10 um pin channels
   * - pipeline and links
     - 155.44 to 168.048
     - pipeline and link registers at the spine side, and below the files

The scheduler fills the rows below the banks. Macros keep a halo of 1.08 um
free of rows, and each macro's lower edge sits on the 0.048 um M4 track grid,
so that its pins lie on tracks. The grid counts from the die's lower-left
corner, not from the core. The floorplan script rounds each macro's y down
to a multiple of 0.048 um in die coordinates, and the M4 tracks lie at
0.012 um plus multiples of 0.048 um, where the macros' pins fall (their
first pin is centred 0.060 um above the macro's edge). The core edge at
1.08 um is not on this grid. The top places every slice at a multiple of
2.16 um, so the grid stays in step in all four places.

The flow unit (``u_flow``, 109 cells, 23.7 um2) stands in the pin channel
between the queue-state and flow-state files and below them, over
x = 143.2 to 152.9 um and y = 41.6 to 67.5 um in the routed slice. The room
for the late change is the free area of the rows there, which was measured
in the routed DEF with the macros and their halos taken out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Area
     - Rows (um2)
     - Cells (um2)
     - Free (um2)
   * - bounding box of ``u_flow``
     - 152.7
     - 92.2 (60.4%)
     - 60.5
   * - the box widened by 5 um
     - 453.6
     - 254.9 (56.2%)
     - 198.7
   * - the box widened by 10 um
     - 917.3
     - 419.2 (45.7%)
     - 498.1

The free area holds filler cells only.

Power grid
----------

The slice carries its supply on M1 and M2 rails along the rows and on M5
straps across the whole slice, over the macros too. The M5 straps are the
slice's supply pins, and the top joins them from its M8 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layer
     - Width, pitch
     - Extent
     - Joined to
   * - M1, M2
     - 0.018 um rails, 0.54 um
     - every row
     - each other, and M5
   * - M5
     - 0.12 um straps, a VDD and a VSS strap 0.072 um apart every 2.7 um,
       the first 0.3 um from the core edge
     - full height of the slice (y = 1.071 to 85.329 um)
     - the rails, the macros' M4 supply bars, and the top's M8

The macros' supply pins are M4 bars across the macro. Wherever an M5 strap
crosses a bar it drops an M4 to M5 via, 132 a net over the flow-state
file.
The straps stand 2.7 um apart because at 5.4 um the static drop on VSS
reached 1.04% against the slice's 1%, at a clock buffer between the
register files on the north edge.

The slice's share of the static drop is 1% of 0.70 V (7 mV), the supply at
which the sign-off runs its IR analysis. The slice's own IR run feeds the
grid at the top's stacked vias, 1,197 points a rail in the sparsest of the
four placed contexts (the generated list in the slice's sign-off
configuration). Fed so, the worst drop was 0.64% on VDD and VSS (run
slice_ir_feed), against 0.48% on VDD and 0.45% on VSS when the grid was
fed over its M5 pins along their whole length (slice_route_5).

Port budgets
------------

Every budget is the delay outside the slice, counted from the mean clock
arrival at the slice's registers, at the period of 1,111 ps with 33 ps of
setup uncertainty. What is left inside is 1,078 ps less the budget.

Links and reset
~~~~~~~~~~~~~~~

The link, reset and scan pins face the spine. The top drives each link input
straight from its X2 register, which sits beside the slice's pins, and the
slice drives each link output from its S3 register into the top's response
FIFO. Outside the slice a link path is therefore a register, a few um of wire
and a little write logic, about 60 ps of clock-to-output, 40 ps of wire and
repeater, and the clock offset between the two levels. The outside gets
500 ps, which covers that with margin, and the inside keeps 578 ps, where the
slice's own link registers stand next to the pins.

Fabric feedthrough
~~~~~~~~~~~~~~~~~~

The fabric crossing is two cycles from the top's north pins to its south
pins, one register in each slice. Each column has a north and a south slice,
and the same master must close in both places. Let ``I`` be the input budget
of ``fabric_n_*`` and ``O`` the output budget of ``fabric_s_*`` (the credit
runs the other way with the same figures).

- North slice, input. The net comes from the top's north pin, which has
  555 ps outside the top, through the port's buffer and a few um of the top's
  wire, about 25 ps. The top's budget counts from the top's registers and the
  slice's from its own, and the two trees may differ by up to 30 ps at the
  port registers. So ``I`` must be at least 610 ps.
- South slice, output. The net goes to the top's south pin with 555 ps
  outside the top and the same buffer and wire, so ``O`` must be at least
  610 ps.
- Between the two slices. The north slice's register reaches its south pin
  within ``1078 - O``, the wire crosses a channel of at most 12 um, and the
  south slice's input reaches its register within ``1078 - I``. The hop closes
  when ``(1078 - O) + channel + (1078 - I) <= 1078``, that is when
  ``I + O >= 1078 + channel``.

``I`` and ``O`` are both set to 620 ps. That meets the first two rules with
10 ps to spare and leaves 162 ps for the channel, which covers its wire, a
repeater and the clock offset between two slices. Inside, each slice has
458 ps from pin to register or register to pin, against about 42 um of wire
in the corridor, since the registers sit at mid-height. The first budget of
580 ps allowed 20 ps for the top's wire and no clock offset, and the placed
contexts used up to 600.3 ps (run flat_timing_1).

Hold needs no budget of its own. Every minimum delay is 0, so each slice
holds its own side, and the clock-to-output of the launching register covers
the channel.

Scan in functional mode
~~~~~~~~~~~~~~~~~~~~~~~

The scan pins are timed in functional mode too, since the last flop of each
chain also holds functional state. The chains reach the top's scan ports,
which have 500 ps outside the top, through the top's buffers across the
spine, and the placed contexts used up to 616.8 ps in and 673.1 ps out (run
flat_timing_1). ``scan_in*`` and ``scan_out*`` get 750 ps. Inside, the
first and last flops of a chain stand next to the slice's pins.

``scan_en`` keeps the 500 ps of the links. It is held low in functional
mode and timed in shift mode against 1,000 ps like every slice port there.
The layout flow times it at the functional period, and at 750 ps
its tree to every flop was built in SLVT (19.6% of the routed cells, against
3.3% at 500 ps).

Shift mode
~~~~~~~~~~

In shift mode (10 ns) the scan pins are fed from the top's scan ports, which
have 500 ps outside the top, over up to about 200 um of the top's wiring.
Every slice port gets 1,000 ps in shift mode.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Input max (ps)
     - Output max (ps)
     - Min (ps)
   * - ``fabric_*``
     - func
     - 620
     - 620
     - 0
   * - ``scan_in*``, ``scan_out*``
     - func
     - 750
     - 750
     - 0
   * - ``link_*``, ``rst_n``, ``scan_en``
     - func
     - 500
     - 500
     - 0
   * - all
     - shift
     - 1,000
     - 1,000
     - 0

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. Derates are 5% early and late on cells and nets, and 10% on the
macros, whose Liberty is a typical view only.

Top fabric ports
~~~~~~~~~~~~~~~~

The top's own fabric ports are constrained as follows. Each input is driven
by ``BUFx4_ASAP7_75t_L`` and each output carries 10 fF, like every port of
the top, and the delays count from the mean clock arrival at the top's
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Input max (ps)
     - Output max (ps)
     - Min (ps)
   * - ``fabric_n_data*``, ``fabric_n_valid``, ``fabric_s_credit``
     - func
     - 555
     -
     - 0
   * - ``fabric_s_data*``, ``fabric_s_valid``, ``fabric_n_credit``
     - func
     -
     - 555
     - 0
   * - all fabric ports
     - shift
     - 500
     - 500
     - 0

In the flat timing of the routed top and slices at FF (run flat_timing_2,
from the figures of its session) the fabric paths across the slices' edges
meet hold by at least 26.2 ps on the inputs (``u_slice0`` and ``u_slice1``)
and 30.5 ps on the outputs (``u_slice2``). That run used top_route_9, whose port buffers stand in the
bands over the fabric pins. The bands came in with top_route_5, before the
first flat run.

Budgets in the placed contexts
------------------------------

The budgets are measured again in the four places that the top gives the
slice, from the flat timing of the routed top with its four routed slices
at SS. For each instance and port group the delay used outside the slice
is taken. It counts from the clock arrival at the instance's register
nearest the mean, late for an input and early for an output, which is how
the timer applies the slice's budgets. An input uses its latest arrival at
the first cells inside the slice. An output uses the part of the period that
its required time at the driver inside the slice leaves, less the 33 ps of
setup uncertainty. The top's own ports keep their reference at the top's
registers, as in the top's sign-off. A group is closed when the worst of the
four instances uses no more than its budget. ``make flat-timing`` writes the
worst figures to ``constraints/wqs_slice_budgets.csv``, the hand-off file of
the slice's budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 21 10 11

   * - Ports
     - Direction
     - Budget, func (ps)
     - Used, func (ps)
     - Budget, shift (ps)
     - Used, shift (ps)
   * - ``link_req_*``
     - input
     - 500
     - 194.1 (``u_slice2``)
     - 1,000
     - 194.1
   * - ``link_rsp_*``, ``link_ready``
     - output
     - 500
     - 280.8 (``u_slice3``)
     - 1,000
     - 280.8
   * - ``rst_n``
     - input
     - 500
     - 115.1 (``u_slice2``)
     - 1,000
     - 115.1
   * - ``fabric_n_*``, ``fabric_s_credit``
     - input
     - 620
     - 605.9 (``u_slice0``)
     - 1,000
     - 550.9
   * - ``fabric_s_*``, ``fabric_n_credit``
     - output
     - 620
     - 576.6 (``u_slice3``)
     - 1,000
     - 521.6
   * - ``scan_in*``
     - input
     - 750
     - 652.4 (``u_slice1``)
     - 1,000
     - 652.4
   * - ``scan_out*``
     - output
     - 750
     - 672.2 (``u_slice0``)
     - 1,000
     - 672.2

``scan_en`` has no path in functional mode. Its use in shift mode is
measured with the other groups, and the integration notes give it.

Every group closes in all four instances and in both modes (run
flat_timing_2). The first flat run, with budgets of 580 ps on the fabric
and 500 ps on the scan pins, left the fabric inputs at 600.3 ps and the scan
pins at 616.8 ps in and 673.1 ps out, which set the budgets above. A later
top used 514.4 ps of the reset budget, because each slice's reset came from
the end of the top's reset tree. The top now drives each slice's ``rst_n``
from a register of its own. A hold repair at global route once put six
buffers after a fabric output's port buffer and used 700.6 ps, so the top's
flow now holds the fabric port nets out of repair.

Hold needs no budget in the placed contexts either. At FF the paths across
the slices' edges meet hold by 24.3 ps at worst, at the link outputs.
