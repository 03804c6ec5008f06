Slice sign-off with the denser M5 straps
========================================

The routed slice of ``wqs_slice_route_2.rst`` failed only the static drop
on VSS (1.04% against the slice's 1%), at a clock buffer in the pin channel
between the queue-state and flow-state files on the north edge. The cells
there are fed over the M1 and M2 rails from M5 straps 5.4 um apart, and the
memories' current (3 mW each by the specification) joins the same straps.
We halved the M5 strap pitch to 2.7 um and ran the slice again from the
floorplan.

What was run
------------

``make check-floorplan-slice report-slice gds-slice extract-slice
views-slice`` on 4 threads, then ``signoff run signoff/wqs_slice.toml -j 8
--record``, which wrote ``runs/signoff.csv``. RTL of commit 4891cb6.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Straps 5.4 um apart
     - Straps 2.7 um apart
   * - placed cells, SLVT share
     - 30,302, 4.6%
     - 30,751, 8.2%
   * - router violations
     - 0
     - 0
   * - static drop, VSS
     - 1.04%
     - 0.48% (3.36 mV)
   * - setup worst slack, SS, TT, FF (func, sign-off)
     - +58.9 ps at SS
     - +30.8, +170.9, +241.5 ps
   * - hold worst slack, SS, TT, FF (sign-off)
     - +5.8 ps at FF
     - +17.5, +11.5, +7.2 ps
   * - clock latency at SS, skew, port skew, clock-pin slew
     - not read
     - 227.9 ps, 25.2 ps, 16.5 ps, 30.4 ps
   * - power
     - 61.4 mW
     - 61.4 mW, 54.1 mW of it in the memories
   * - verdict
     - FAIL (ir, record)
     - PASS, 27 checks

::

   PASS  ir           2 of 2 items passed, 438 s
   PASS  drc          3 of 3 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 509 s
   SIGNOFF PASS wqs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The denser straps cost 28.1 ps of setup slack at SS, through slightly
longer detours on M5, and the slice still meets timing with 30.8 ps to
spare.

Caveats
-------

- Every path into or out of a memory is timed by the memories' typical
  Liberty with a 10% derate, and their power is the specification's 3 mW
  each, so the timing, power and drop figures are estimates.
- Hold at FF has 7.2 ps of margin inside the slice. Flat timing with the top
  has not been run, and the notes on this kit say hold inside a block was 4
  to 6 ps worse there.
- The top has not been routed.
