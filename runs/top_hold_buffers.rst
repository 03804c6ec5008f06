Top hold buffers at their cause
===============================

The routed top of release 1.1 had 3,244 hold buffers in 34,274 cells. The
tree is now built for its sinks, and the routed top has 813 hold buffers in
32,099 cells. The slice is unchanged.

Cause
-----

``make hold-budget-top`` times the routed, extracted top one corner a
session. It gives the clock arrival of each class of sink and, at FF, the
worst hold path of every client input bit and of every endpoint under
60 ps, split into its terms. The data path without hold buffers is the path
delay less the delay of the hold cells on it. Run top_hold_0 is that
script on the routed top of 1.1 (the release_1_1 clone), top_hold_1 on the
new top.

The worst and the median bit of four of the eight client ports in 1.1 (ps,
FF; skew is the capture register's nominal arrival less the reference
register's, derate is the early and late derate on the clock paths that
the timer does not credit as shared, hold is the flop's hold time):

.. code-block:: text

                  data   skew  derate  unc  hold  slack without  hold buffers
   port 0 worst   29.6    9.0   23.5   8.0   5.6     -16.5        3 (40.8 ps)
   port 0 median  42.9    6.9   23.4   8.0   4.0      +0.6        2 (25.0 ps)
   port 2 worst   25.5   10.8   23.6   8.0   5.7     -22.6        3 (37.5 ps)
   port 2 median  35.8   10.2   23.5   8.0   4.2     -10.0        2 (28.9 ps)
   port 5 worst   25.3   10.3   23.5   8.0   6.4     -23.0        4 (43.6 ps)
   port 5 median  41.9    9.3   23.5   8.0   3.1      -2.0        2 (22.3 ps)
   port 7 worst   27.0   11.8   23.6   8.0   5.3     -21.7        3 (40.4 ps)
   port 7 median  42.3   11.4   23.6   8.0   3.3      -3.9        2 (28.8 ps)

The minimum input delay is 0 in every row. The capture clock was not far
from the mean: the client port registers' mean arrival at FF was 235.9 ps
against 235.3 ps for all registers. What the budget could not carry was the
derate. The input launches at the early arrival of the reference register
and the port register captures at its own late arrival, and the timer
credits no common path between the two, so 10% of the whole insertion
delay counts, 23.5 ps at FF, more than the 8 ps of uncertainty and the
flop's hold together. With a data path of 25 to 45 ps and the repair's
10 ps margin, 672 of 728 bits carried hold buffers, two to four on each of
the four FIFO entries behind the bit. The other classes in 1.1:

- Memory pins: the in-flight memories were clocked 10 ps after the
  registers at FF (245.6 against 235.3 ps), and a memory input needs 50 ps
  of hold. The worst write data pin lacked 44.9 ps and carried 8 buffers.
- Slice outputs: each link response bit reaches eight response FIFO entries.
  The slices' registers were 8 ps before the top's mean at FF, and the
  median bit had 23.1 ps without its buffer, so most strings there came
  from the repair's margin on the estimated wires.
- Scan inputs: chain hops between leaves, median skew 9 ps.
- The root chain: four fanout-1 buffers (``clkbuf_1_0_0_clk`` to
  ``clkbuf_4_0_0_clk``, about 65 ps at FF) head the register branch. They
  are the wait that balances the top's registers against the slices'
  insertion delay of 250.5 ps at SS, and the slice clock pins cannot be
  reached early enough to drop them. They carry 6.5 ps of the client
  inputs' derate.

Fix
---

The CTS stage now builds the tree for these sinks, and the floorplan's
section Clock tree gives the sizes:

- The request FIFO clock gates of each client port hang on a BUFx12f fed
  one stage above their leaf buffer's input, so the port registers are
  clocked a stage early: 14.6 ps before the mean at SS and 10.1 ps at FF.
- Every client input's port buffer is an HB4xp67 delay cell, which delays
  all four FIFO entries of the bit at once. Port buffers are LVT.
- The in-flight memories' clock buffers are fed two stages above their
  nearest leaf buffer's input: 48 ps before the mean at SS, 27 ps at FF.
- Each slice clock pin gets BUFx2 or BUFx4 delay buffers, whichever comes
  closer, until no buffer brings the slice's mean nearer the top's.
- Hold repair at CTS and at global route may use HB1xp67 to HB4xp67 as well
  as buffers. At FF an HB4xp67 gives 349 ps per um2 and 179 ps per nW of
  leakage against 162 and 16 for a BUFx2 (Liberty tables at 10 ps slew and
  1 fF). Their pins are on M1 like BUFx2's. The router left no violation
  and the deck no judged marker (top_signoff_9, top_signoff_10).

After the fix, the same four ports (top_hold_1):

.. code-block:: text

                  data   skew  derate  unc  hold  slack without  hold buffers
   port 0 worst   56.8    1.1   22.1   8.0   5.6     +20.0        0
   port 2 worst   48.0   -0.7   22.0   8.0   6.2     +12.5        1 (12.0 ps)
   port 5 worst   50.7    0.9   22.1   8.0   6.0     +13.7        1 (11.8 ps)
   port 7 worst   55.6    0.4   22.0   8.0   5.2     +19.9        1 (13.0 ps)

44 of 728 bits carry one hold buffer, placed by the repair at CTS or global
route, where the estimated wires left them under the margin.

Trials
------

Each trial ran the CTS stage and global route on the placement of 1.1,
with hold buffers counted at global route, where the last hold repair runs.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Run
     - Tree
     - Hold buffers
     - Setup SS
     - Hold FF
   * - top_tree_0
     - 1.1 as built
     - 3,244 routed
     - +9.3
     - +10.1
   * - top_tree_1
     - client gates moved onto their leaf's input net
     - 2,988 at CTS alone
     - +4.9 at CTS
     - +10.0 at CTS
   * - top_tree_2
     - client gates on their own buffer, one stage early
     - 3,020
     - +20.8
     - +10.0
   * - top_tree_3
     - as 2, LVT port buffers, delay cells in repair, memories at the leaf
     - 2,394
     - +24.6
     - +10.1
   * - top_tree_4
     - as 3, response FIFO gates one stage early
     - 2,160
     - +2.9
     - +10.3
   * - top_tree_5
     - as 4, client gates two stages early
     - 1,859
     - +31.4
     - +10.1
   * - top_tree_6
     - as 4, client input buffers HB4xp67
     - 1,036
     - +11.6
     - +10.0
   * - top_tree_7
     - as 6 without the response FIFO pull
     - 1,059
     - +29.4
     - +10.0
   * - top_tree_8
     - slices balanced to the link registers (script fault, slices 65 ps
       early)
     - 1,116
     - +3.3
     - +10.1
   * - top_tree_9
     - slices balanced later, midway between early and late
     - 557, hold failed
     - +48.4
     - +0.6
   * - top_tree_10
     - as 7, memories two stages early
     - 742
     - +17.0
     - +10.1
   * - top_tree_11
     - as 10 with the response FIFO pull
     - 882
     - +8.0
     - +10.0
   * - top_tree_12
     - as 10, slice buffers of the closer size
     - 813
     - +24.6
     - +10.0

Moving the client gates onto the leaf's input net (top_tree_1) loaded the
upper nets, and every register came later, the port registers too. The
two-stage pull (top_tree_5) put the port registers up to 47 ps before the
top's mean at SS and about 54 ps before the flat mean, too near the
55.6 ps window. Balancing the slices later (top_tree_9) failed hold on the
fabric inputs, which are held out of repair (-15.1 ps on
``u_slice3/fabric_s_credit`` at CTS). The response FIFO pull (top_tree_4,
11) helped the slice outputs and cost as much at the memories. Trial 12 was
routed; trial 10 gave fewer buffers, but its slices lay 15 ps apart.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (top_signoff_8, top_hold_0)
     - 1.2 (top_signoff_10, top_hold_1)
   * - hold buffers, client inputs
     - 1,743
     - 90
   * - hold buffers, slice outputs
     - 733
     - 444
   * - hold buffers, memory and slice pins
     - 403
     - 0
   * - hold buffers, scan inputs
     - 293
     - 267
   * - hold buffers, other D pins and cells
     - 72
     - 12
   * - hold buffers in all, their area
     - 3,244, 276.0 um2
     - 813, 52.2 um2
   * - routed cells, cell area
     - 34,274, 5,998.1 um2
     - 32,099, 5,819.2 um2
   * - top registers' mean clock, SS and FF
     - 395.3, 235.3 ps
     - 385.8, 224.3 ps
   * - client port registers from the mean, SS and FF
     - +1.8, +0.6 ps
     - -14.6, -10.1 ps
   * - memories from the mean, SS and FF
     - +16.6, +10.3 ps
     - -48.1, -26.6 ps
   * - slices' registers from the mean, SS and FF
     - -13.2, -8.4 ps
     - -2.9, +4.9 ps
   * - setup at SS, hold at FF (top)
     - +63.1, +9.4 ps
     - +51.6, +8.1 ps
   * - flat setup at SS, hold at FF
     - +52.6, +9.6 ps
     - +38.6, +8.1 ps
   * - port registers from the flat mean at SS, slices and top
     - 34.6 ps, 25.2 ps
     - 34.6 ps, 33.8 ps
   * - SLVT share of the top's cells, of the whole design's
     - 5.8%, 11.5%
     - 4.2%, 11.3%
   * - power at the workload, whole design and the top less its slices
     - 293.7 mW, 48.3 mW
     - 292.8 mW, 47.4 mW (estimates)
   * - static drop fed from the bumps, top, VDD and VSS
     - 1.222%, 1.314%
     - 1.222%, 1.310%
   * - static drop fed along every M9 strap, top, VDD and VSS
     - 0.89%, 0.86% (top_straps_1)
     - 0.904%, 0.806% (top_straps_2)
   * - power at SS, the top less its slices, and the block
     - 46.2 mW, 289.0 mW (top_power_ss)
     - 45.1 mW, 287.8 mW (top_power_ss_2)

With the ECO slice, the same top passes sign-off too (top_eco_signoff_3,
31 checks, +51.6 ps setup at SS and +8.9 ps hold at FF, 294.3 mW, drop
1.23% and 1.31%), and flat timing closes every budget (flat_eco_4, +24.4 ps
and +9.7 ps, fabric inputs 607.3 and outputs 593.7 of 620 ps). ``make
handoff handoff-eco`` passed on both (handoff_7).

Fed along every M9 strap for comparison (``make ir-straps-top``), the new
top's worst spot on both rails is the clock buffer that the tree now
places beside ``u_inflight2`` (6.33 mV on VDD, 5.64 mV on VSS). Fed from
the bumps, the worst spots stay ``u_slice1`` (8.56 mV on VDD) and
``u_inflight3`` (9.17 mV on VSS). At SS, with each slice counted at its own typical run's 61.35 mW as
before, the top reads 290.52 mW, so its own cells and macros draw 45.1 mW,
and the block 287.8 mW with each slice at its SS figure of 60.68 mW, or
457 mA a rail.

The deck's markers stayed in the 15 classes that stock blocks also break,
125,061 in the sampled windows against 126,098 in 1.1, and no class is new.

A few lines of the sign-off report of top_signoff_10:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 608 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  drc          3 of 3 items passed, 2632 s
           note: 125061 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wqs_top: 30 passed; not applicable: frozen, antenna, faults, record

The counts come from ``make hold-buffers``, which charges a string to a
client input or a slice output when its input reaches one through gates
alone, and otherwise to what the string ends on.

Failed or not checked
---------------------

- Hold at FF is 1.3 ps thinner at the top and 1.5 ps thinner in flat timing.
  The worst hold of the flat design is a fabric input of ``u_slice1``
  (+8.1 ps), which repair may not touch. The slices are balanced at SS,
  and at FF they now come 5 ps after the top's mean.
- The trials ran at 4 threads in scratch folders on the placement of 1.1.
  Trial 12 was then routed in the working build (top_route_11), where its
  CTS stage reproduced the trial's figures.
- The first sign-off of top_route_11 (top_signoff_9) failed only its record
  check, since cell area and wire length had moved from the figures of
  1.1; top_signoff_10 ran it again with ``--record``.
- The review of the tree (CK1 to CK6) ran after the first routed trial, not
  before it.
- The figures here come from the working build. Release 1.2
  (``runs/release_1_2.rst``) then rebuilt this top byte for byte from a
  clean checkout of commit 7914db9 and repeated its sign-off figures.
- The 56 client inputs without a port buffer (unread bits, listed by the
  structure check) have no delay cell and need none.
