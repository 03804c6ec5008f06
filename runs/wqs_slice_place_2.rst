Slice placement at 192 weighted queues
======================================

The first synthesis put the slice at 28,193 cells with 256 weighted queues
and 25,890 with 192, both above the planned 25,000. WEIGHTED_QUEUES was set
to 192, the value nearest the plan, and the outline was fixed from that
netlist at 52% starting utilization. The slice then ran from synthesis
through detailed placement again, and after it the slice's views and the top
through detailed placement on the new outline.

What was run
------------

``make place-slice report-slice check-floorplan-slice picture-slice
slice-views synth-top place-top report-top picture-top`` on 4 threads, on
the RTL of commit c2de543 with the parameter's default set to 192.

Figures
-------

Timing is at SS with ideal clocks, scan flops, clock gates, 5% derates,
10% on the macros, 33 ps and 8 ps of uncertainty, and wires estimated from
the placement.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 256, first run
     - 192, this run
   * - synthesized cells, area
     - 28,193, 3,696 um2
     - 25,890, 3,394 um2
   * - die
     - 174.528 x 86.4 um
     - 170.208 x 86.4 um
   * - start utilization
     - 52.5%
     - 51.8%
   * - utilization after placement
     - 59%
     - 58.8%
   * - global placement overflow
     - 0.0988
     - 0.0965
   * - cells after placement
     - not recorded
     - 34,511
   * - SLVT share after placement
     - 30.0%
     - 34.3%
   * - scan chains
     - 4 of 1,347 to 1,348
     - 4 of 1,235 to 1,236
   * - setup WNS, TNS (func)
     - -35.6 ps, -16,296 ps
     - +25.9 ps, 0
   * - hold worst slack (func, ideal clocks)
     - +23.1 ps
     - +11.0 ps
   * - setup and hold worst slack (shift)
     - +8,505.8 ps, +23.6 ps
     - +8,610.3 ps, +11.1 ps

The top on the new slice outline has a die of 414.288 x 192.24 um, a spine
of 64.8 um, and setup worst slack of +57.8 ps with no failing end. Its only
hold miss before the clock tree is ``rst_n`` into the first reset register
(-4.2 ps), which the clock tree and hold repair are to fix.

Paths
-----

The worst path is still the GDEQ pick, from the S1 queue register through
the work terms and the 256-queue search to a credit register
(``u_sched.queue[80].weighted.credit[2]``). It meets timing only with
SLVT cells along most of its length. Repair added about 8,600 cells to the
25,890 of the netlist, mostly buffers on the pick's wide fan-out, and left
the SLVT share at 34.3%, just inside the 35% limit. That leaves little room
for the clock tree and hold repair, so the pick is the first candidate for
an RTL change: the "free slot left" flag can be registered one cycle
earlier, and the credit write can move to S1.

Not run or open
---------------

- Clock tree, routing and sign-off were not run.
- The macros are timed by their typical Liberty with a 10% derate, so these
  figures are estimates.
