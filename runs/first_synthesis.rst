First synthesis of the slice and the top
========================================

The slice was synthesized at the SS corner with LVT first and SLVT allowed,
registers kept by name and polarity, and instantiated clock gates kept, with
the slice's constraints in the layout flow's mode (scan enable free). The top
was synthesized the same way with ``wqs_slice`` as a black box. Cell counts
leave out the macros and the slices. The run decides ``WEIGHTED_QUEUES`` and
the slice outline.

What was run
------------

- ``make synth-slice`` on the first slice RTL (run 1) and on the RTL of the
  first commit (run 2), with the RTL's default of 256 weighted queues.
- ``make synth-slice SLICE_PARAMS=WEIGHTED_QUEUES=192`` on the run 2 RTL.
- ``make synth-slice SLICE_HIERARCHY=in_place`` on the run 2 RTL, which
  keeps every unit's border as written and so counts each unit's own cells.
  The implementation netlist is built across the borders, which puts about a
  third of the logic between the units at the slice's own level.
- ``make synth-top`` on the first top RTL.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 1, 256
     - Run 2, 256
     - Run 2, 192
   * - cells
     - 28,843
     - 28,193
     - 25,890
   * - flops
     - 5,377
     - 5,390
     - 4,942
   * - cell area (um2)
     - 3,746.6
     - 3,696.3
     - 3,394.4
   * - SLVT share of cells
     - 18.4%
     - 20.0%
     - 15.6%
   * - slack by the layout estimate
     - +1 ps
     - 0 ps
     - +3 ps

Both settings are above the planned 25,000 cells. 192, the lowest value
accepted, comes nearest, at 25,890 cells (3.6% over). The scheduler is
nearly all of the difference, since each weighted queue keeps its weight,
group and credit in flops.

Cells by unit, run 2 RTL at 256, with each unit's border kept (28,868 cells
in all):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``u_sched``
     - 25,848
     - 4,736
     - 3,354.5
   * - ``u_pipe``
     - 1,360
     - 391
     - 196.8
   * - ``u_list``
     - 796
     - 73
     - 90.8
   * - ``u_flow``
     - 430
     - 51
     - 51.1
   * - ``u_feed``
     - 263
     - 130
     - 44.0
   * - ``u_init``
     - 158
     - 8
     - 13.6
   * - slice level (reset register)
     - 13
     - 1
     - 1.0

Top
---

The top has 26,407 cells, 9,143 flops and 4,562.2 um2, against the planned
16,000 cells and 4,000 um2, so it is 65% over in cells. Each client port has
about 903 cells (504 flops), each slice's spine logic (arbiter, tag table,
link registers, response FIFO) about 3,390 cells (1,277 flops), each
in-flight wrapper 73 cells, and 5,337 cells sit between the units. The
estimate meets the clock with 2 ps to spare. SLVT is 3.4% of the cells.

Decision
--------

- ``WEIGHTED_QUEUES = 192`` is recommended as the RTL default.
- The slice outline is fixed at a core of 172.368 x 84.24 um from run 1
  (``doc/budgets.rst``). The run 2 RTL fills it to 52.5% at 256 and 50.5% at
  192, both within the 3 points that the floorplan check allows. If the
  default becomes 192, a core of 168.048 x 84.24 um would bring it back to
  51.8%.

Not checked
-----------

The counts come before the scan swap, the taps and repair. Slack here is the
synthesis estimate only.
