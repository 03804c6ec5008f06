Slice sign-off with the denser M5 straps
========================================

The routed slice of ``wqs_slice_route_2.rst`` failed only the static drop
on VSS (1.04% against the slice's 1%), at a clock buffer in the pin channel
between the queue-state and flow-state files on the north edge. The cells
there are fed over the M1 and M2 rails from M5 straps 5.4 um apart, and the
memories' current (3 mW each by the specification) joins the same straps.
The M5 strap pitch was halved to 2.7 um and the slice ran again from the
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

Report excerpts
---------------

The verdict, from the sign-off command's log::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  electrical   13 of 13 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  crossings    2 of 2 items passed, 265 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 290 s
   PASS  constrained  19 of 19 items passed, 290 s
   PASS  clocks       10 of 10 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  sdc          20 of 20 items passed, 291 s
   PASS  power        3 of 3 items passed, 348 s
   PASS  macros       11 of 11 items passed, 382 s
   PASS  bench        15 of 15 items passed, 406 s
   PASS  ir           2 of 2 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  drc          3 of 3 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 509 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (4.0) is not judged; this run gives 4; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wqs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path at SS (func), start and end::

   Startpoint: u_pipe.s1_queue[4]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_pipe.s1_same_s3$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
        2    1.2378    0.0139    0.0225    0.5707 ^ _15407_/Y (OR2x2_ASAP7_75t_L)
        3    7.1327    0.0296    0.0313    0.6020 ^ _15414_/Y (OR3x4_ASAP7_75t_L)
        1    1.1275    0.0153    0.0347    0.6367 ^ _15438_/Y (OA22x2_ASAP7_75t_L)
      ...
                                           1.2737   data required time
   -------------------------------------------------------------------------------------
                                           1.2737   data required time
                                          -1.2429   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0308   slack (MET)

The worst hold path at FF (func)::

   Startpoint: u_pipe.s1_data[44]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank1.u_macro (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   -------------------------------------------------------------------------------------
                                           0.0072   slack (MET)
