Slice clock tree
================

The slice's clock ``clk`` reaches 4,953 scan flops, 19 clock gates and the
twelve clock pins of the eight memories. The tree is built on the placed
slice of ``slice_place_3`` with ``make cts-slice`` (4 threads), and setup is
then repaired at the slow corner and hold at the fast corner with 10 ps of
hold in hand.

Memory clock pins
-----------------

The memory clock pins are taken off ``clk`` before the tree is built and
hung on the register tree afterwards. Each memory gets one BUFx12f of its
own at its pins, fed from the net that feeds the nearest leaf buffer. The
memory pins carry 25 fF each, which is why the memories do not sit on a
leaf net directly.

The first way of choosing the feed gave all four descriptor banks the same
net, because their clock pins lie at the top of the banks, 45 um from any
leaf. The latest memory pin then came 38 ps after the latest register at
the slow corner (318.7 against 280.7 ps). Feeding the memories one level
higher instead put five long wires on a BUFx2, which then slewed at 125 ps
and took 85 ps, late for every register behind it. Each feed net is now
taken once only, at the leaf level, and the memories come 4 to 22 ps after
the registers' mean at the slow corner and 3 to 14 ps at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival, midway between early and late
     - slow
     - fast
   * - mean of the registers
     - 252.2 ps
     - 151.8 ps
   * - memory clock pins
     - 256 to 275 ps
     - 155 to 166 ps

Skew bound
----------

Left free, the tree builder spends skew on setup. It is bounded at 20 ps
(``CTS_ARGS`` in ``tools/tools.mk``). The hold repair then needs fewer
buffers, mostly on the scan paths (flop output straight into the next
flop's SI) and on short register-to-register paths. Both runs below are
from before each feed net was taken once only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, after repair
     - no bound
     - 20 ps
   * - hold buffers
     - 2,632
     - 2,066
   * - setup worst slack, slow
     - +16.6 ps
     - +29.4 ps
   * - area of cells and macros
     - 8,265 um2
     - 8,223 um2

Before repair, 1,572 endpoints missed hold at the fast corner, at worst
-29.9 ps. Of those that missed, 266 were scan inputs, 216 flop D pins and
54 memory inputs.

Figures
-------

The committed run, with each memory on its own feed net.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - slow
     - fast
   * - setup worst slack, TNS (flow and func modes)
     - +31.4 ps, 0
     - +315.6 ps, 0
   * - hold worst slack (all modes)
     - +19.5 ps
     - +8.2 ps
   * - setup worst slack (shift mode)
     - +8,608.6 ps
     - +8,784.5 ps

- The tree has 275 buffers and inverters, 11 levels at most, and 9,761 um
  of wire. The builder's own estimate is a latency of 250.7 to 265.0 ps and
  a skew of 14.3 ps. With derates, the registers lie 54.6 ps apart.
- 1,944 hold buffers were added. Standard cells went from 28,949 to 30,643,
  and utilization from 57.3% to 58.3%.
- The SLVT share fell from 20.7% to 8.9%, because the repair moved cells
  with slack back to LVT.
- Hold ends 1.8 ps under the 10 ps margin at the fast corner, because
  detailed placement after the repair moves a few cells.
