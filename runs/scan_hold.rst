Scan chains restitched by clock leaf
====================================

The scan chains are now stitched a second time after the clock tree is
built, one leaf buffer at a time, before hold repair. The hold buffers on
the chains fell from 1,588 to 154 at the slice and from 4,680 to 435 at the
top, and both levels pass the timing checks of sign-off.

Cause
-----

The chains were stitched by location right after global placement, in a
serpentine over 4.32 um bands, when there was no clock tree yet. Every hop
of a chain is a minimum path from one flop's QN to the next flop's SI, with
a few ps of wire. The slice's CTS stage was timed up to just before repair,
on the main build's placement, at both corners and in the modes flow, func
and shift:

- At FF, 1,134 SI endpoints were under the repair's hold margin of 10 ps.
  Only 53 of them were negative, and the other 1,081 would have passed
  sign-off. At SS there were 31.
- Every one of these hops went from one leaf buffer to another. No hop
  between two flops of one leaf was under the margin.
- The capturing flop was clocked later than the launching one on all of
  them, by 21 ps on average with the derates (the clock skew of the path).
  The SI hold requirement is 4 to 8 ps at FF and 7 to 9 ps at SS, and the
  hold uncertainty adds 8 ps.
- 598 of these hops had a clock gate ahead of both flops, and 460 ahead of
  one. The tree reaches a gate 153 ps before the last register, and the
  gated branches are balanced against the free ones only coarsely.

A few lines of that timing (slack, skew and SI hold in ps):

.. code-block:: text

   SI u_pipe.s3_data[47]$_SDFF_PP0_/SI -7.7 skew -34.2 hold 5.9 sameleaf 0 gated 10 dist 1.674
   SI u_sched.queue[131].work[0]$_SDFFE_PP0P_/SI -7.3 skew -33.9 hold 5.9 sameleaf 0 gated 10 dist 3.618
   SI u_sched.queue[168].held$_SDFFE_PP0P_/SI -5.0 skew -30.1 hold 5.8 sameleaf 0 gated 00 dist 2.268
   [INFO RSZ-0046] Found 1519 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1898 hold buffers.

The top showed the same picture: 3,948 SI endpoints under the margin at
FF, 264 of them negative, 3,455 with both flops behind a clock gate, and a
mean skew of 18 ps against the capturing flop.

The three modes gave the same hold slack at every endpoint. The SI hold
check does not depend on the value of scan_en, so sign-off's func mode times
the chain hops for hold as well as shift does. What the flow mode adds is
setup of scan_en and of the hops at the functional period, which does not
bear on hold.

So the hold buffers did not come from hops that would fail sign-off. They
came from a chain order that ignores the tree, so that about a fifth of the
hops landed on a later leaf, and from the 10 ps margin that repair keeps
for the routes and for flat timing. The margin was kept.

Fix
---

The CTS stage of each level now stitches the chains again once the tree and
the memory clock branches are in place and the clock is propagated, and
before repair:

- The flops are grouped by the net that clocks them, so that each leaf's
  flops are consecutive in a chain, nearest first from where the chain
  enters the leaf.
- The leaves are ordered greedily from the lower left corner. The next leaf
  is the nearest one whose flops are clocked no later, on average, than
  those of the current leaf. A leaf clocked later costs 20 um of extra
  distance, so it is taken only when no earlier leaf is near.
- Each chain keeps its ports, the net behind the scan_in buffer, its length
  and its last flop, so counts and balance stay as they were and the path
  from the last flop to scan_out is not touched. Buffers and inverter pairs
  that fed only the old scan inputs are removed.

At the slice 77 of the hops go to a later leaf, and the chains' hop length
grew from 9,692 to 10,746 um (sum of the Manhattan distances between
flops). At the top 142 hops go to a later leaf, and the length grew from
15,369 to 21,702 um. Penalties of 10 and 40 um were tried at the slice
(114 and 89 SI endpoints under the margin, against 96 at 20 um), and so was
a rule that demands the next leaf be 3 or 6 ps earlier, which left more hops
under the margin (135 and 142).

The first version also moved the end of each chain to a new last flop, by
reconnecting the first buffer or inverter on the path to scan_out. At the
slice that path for scan_out[2] ran through an inverter of the functional
logic (u_sched._15754_), whose input then moved from one flop to another.
Timing and the scan shift simulation passed on that netlist, and the
workload of sign-off's power check failed on it (bit 5 of a REL response at
cycle 3045). The chains now end on their old last flops, and the workload
passes.

The first slice run also failed sign-off's slew limit at one pin. Hold repair at
global route had put hold7999 ahead of the 16 write-mask pins of a register
file, at 0.49 ns of slew against 0.32 ns. The slice's route stage now runs
design repair again after hold repair, which sized that one buffer up.

Runs
----

Both levels were built in our own build folder at 4 threads. Synthesis was
taken from the main build. The slice stages after synthesis ran again
because the stage stamps include the scan procedures, and the placement
came out identical (the same chain length before restitching as on the main
build's placement). The top ran again from its floorplan on the new slice
views, so its placement differs from the main build's. Detailed routing of
the top ran at 4 threads instead of the Makefile's 8.

Before is the main build as signed off, after is the third run, with the
last flops kept. Slack is from
the timing checks of sign-off, the same in func and shift, except setup in
shift, which is above 8.5 ns at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - SI endpoints under 10 ps before repair (FF)
     - 1,134
     - 96
     - 3,948
     - not timed
   * - Hold endpoints found by repair at CTS
     - 1,519
     - 492
     - 7,753
     - 4,313
   * - Hold buffers at CTS
     - 1,898
     - 850
     - 6,291
     - 2,568
   * - Hold buffers, routed
     - 2,521
     - 1,085
     - 7,862
     - 3,852
   * - Area of the hold buffers (um2)
     - 213.5
     - 98.2
     - 623.9
     - 327.4
   * - Cells, routed
     - 31,055
     - 29,817
     - 39,095
     - 35,442
   * - Cell area without macros (um2)
     - 4,282.6
     - 4,169.8
     - 6,338.5
     - 6,115.7
   * - Setup slack, SS (ps)
     - +49.9
     - +84.5
     - +41.5
     - +63.8
   * - Hold slack, SS (ps)
     - +22.2
     - +26.6
     - +26.2
     - +29.1
   * - Hold slack, FF (ps)
     - +6.2
     - +8.7
     - +8.7
     - +10.2
   * - Power at the workload (mW)
     - 61.31
     - 61.35
     - 293.76
     - not run

The routed hold buffers by what they drive, and by what a string of hold
buffers ends on. A memory pin at the top includes the slices' pins.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Load
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Drives SI
     - 1,381
     - 138
     - 4,221
     - 407
   * - Drives another hold buffer
     - 745
     - 567
     - 2,367
     - 2,199
   * - Drives D
     - 226
     - 225
     - 257
     - 236
   * - Drives a memory pin
     - 52
     - 51
     - 84
     - 70
   * - Drives a port
     - 0
     - 0
     - 0
     - 0
   * - Drives another cell
     - 117
     - 104
     - 933
     - 940
   * - String ends on SI
     - 1,588
     - 154
     - 4,680
     - 435
   * - String ends on D
     - 537
     - 577
     - 417
     - 602
   * - String ends on a memory pin
     - 161
     - 145
     - 347
     - 304
   * - String ends on another cell
     - 235
     - 209
     - 2,418
     - 2,511

The counts come from ``make hold-buffers``. The scan shift simulation
passed at both levels on the new netlists, and caught its swapped and cut
chains. Flat timing of both
levels passed with setup +51.9 ps at SS and hold +9.9 ps at FF, against
+29.4 and +6.7 ps before.

What is left
------------

Most of the top's remaining hold buffers are not on the chains. Before
repair, 2,712 of its 3,784 D endpoints under the margin were client port
registers fed from client_req_data, whose minimum input delay is 0 against
the mean clock arrival while those registers are clocked up to 290 ps
later. Their buffers end mostly on the AND2 gates ahead of the registers
(3,235 strings end on another cell). This is a separate cause and is not
changed here.

Not run
-------

- No whole sign-off. Only the timing checks ran at each level, and power at
  the slice. Power at the top was not run for lack of time.
- Equivalence was not run on these netlists. The workload at the slice is
  the only functional check of the routed slice, and the top's routed
  netlist had no functional check.
- The top's route stage did not get the second design repair. Its
  electrical check passed without it.
- The top's chain hops before repair were not timed after restitching. Its
  row gives the count that repair found instead.
