Top grid fed from the bumps
===========================

Release 1.0 signed off the top's static drop with its grid fed along the
whole length of every M9 strap. Fed from the chip's bump array (run
top_ir_bumps_50, ``runs/top_ir_bumps.rst``) it read 3.05% on VDD and 3.11%
on VSS against the top's 2% share. The grid was redesigned for that feed,
derived in Top floorplan, section Power grid. This record gives the runs
that decided it.

Estimates on the 1.0 layout
---------------------------

Each estimate took the routed top of release 1.0, removed its grid, built a
new one with a variant of ``flow/top/grid.tcl`` in an OpenROAD session and
analysed each rail with ``analyze_power_grid``, with the instance powers and
the layer resistances of the 1.0 sign-off run (top_signoff_7). The bump
feed used the points of ``flow/top/bump_sources.py`` as boxes of the
strap's width and 1 um along it. On the 1.0 grid that gave 3.13% and 3.19%,
where the sign-off run had read 3.05% and 3.11%, so the estimates err
0.08 points high. Boxes 0.2 um long missed the vias under many points and
read 7.13% on VDD; boxes 4.32 um long read 2.52% and 2.94%. None of the
grids below was placed or routed; the signal wires of 1.0 stay as they
were.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Run
     - Grid
     - Bumps VDD
     - Bumps VSS
     - Straps VDD, VSS
   * - grid_1
     - release 1.0, rebuilt
     - 3.13%
     - 3.19%
     - 1.68%, not run
   * - grid_2
     - M9 4.4 um at 10.8 um (fails M9.W.5)
     - 2.36%
     - 2.21%
     - 1.68%, 1.27%
   * - grid_3
     - grid_2, M8 1.16 um at 4.32 um
     - 2.07%
     - 1.82%
     - 1.66%, 1.26%
   * - grid_4
     - grid_2, M8 0.58 um every 1.08 um, band straps
     - 1.48%
     - 1.51%
     - 0.73%, 0.78%
   * - grid_5
     - M9 4.0 um at 10 um on the bumps, M8 0.58 um in pairs every
       4.32 um (extra straps at the slices' middle lines were not drawn)
     - 1.84%
     - 1.99%
     - 1.17%, 1.15%
   * - grid_6
     - M9 4.0 um at 10 um on the bumps, M8 every 1.08 um, band straps
     - 1.22%
     - 1.31%
     - 0.73%, 0.77%
   * - grid_7
     - grid_6 with 3.8 um M9
     - 1.24%
     - 1.34%
     - 0.73%, 0.77%
   * - grid_8
     - grid_7 with seven cuts a level in the stacked vias
     - 1.25%
     - 1.35%
     - 0.73%, 0.77%

What each step showed:

- grid_2 and grid_3: wider M9 and M8 straps lower the spreading drop, but
  the local drop stays at 1.66% on VDD, at the middle of the south-east
  band row (400.7, 0.5), 12 um from the band's end straps. grid_3 also lost
  210 stacked vias where its 1.16 um M8 straps met the slices' pin ends
  (PDN-0195), so it was not a legal choice.
- grid_4: the band straps beside the pin groups take the band from 1.66% to
  0.66% with straps, and M8 every 1.08 um takes the slices' local drop from
  1.03 to 0.65%, since each pin's middle is now 0.54 um from a via.
- grid_5: the M8 straps in pairs have half the metal and put one rail of
  each slice 1.62 um from its nearest via on one side and 2.70 um on the
  other. The single extra straps meant for the slices' middle lines were
  not drawn by pdngen, so the run shows only the pairs, 1.84% and 1.99%.
- grid_6 against grid_4: M9 straps placed 5 um either side of each bump
  column, so that each pad covers two whole straps of its net, lower the
  bump-fed drop by 0.26 and 0.20 points at the same local drop.
- grid_7: 3.8 um M9 straps keep clear of the deck's 4 um width check for
  0.02 to 0.03 points.
- grid_8: seven cuts a level put V6 and V7 in line, for 0.01 points.

The worst points of grid_8, from the VDD and VSS voltages:

.. code-block:: text

   VDD  1.251%   8.76 mV  slice    u_slice1              (324.29, 144.72)
   VDD  1.169%   8.18 mV  slice    u_slice0              (89.59, 144.72)
   VDD  1.145%   8.02 mV  slice    u_slice3              (324.29, 47.52)
   VDD  1.138%   7.97 mV  macro    u_inflight0.u_macro   (202.47, 152.16)
   VDD  1.038%   7.27 mV  spine    u_inflight2_clock_buffer (195.64, 65.88)
   VDD  0.945%   6.61 mV  band     output4207            (400.81, 0.54)
   VSS  1.349%   9.44 mV  macro    u_inflight3.u_macro   (211.11, 54.96)
   VSS  1.342%   9.40 mV  slice    u_slice2              (89.40, 47.52)
   VSS  1.278%   8.95 mV  macro    u_inflight1.u_macro   (211.11, 152.16)
   VSS  1.124%   7.87 mV  spine    u_inflight2_clock_buffer (195.64, 65.61)
   VSS  0.925%   6.48 mV  band     output4380            (12.82, 0.81)

The slices read their drop at their middle lines, where the analysis takes
their current in. ``u_slice1`` on VDD and ``u_slice2`` on VSS lie at the
ends of their rails' bump arrays: the last VDD column (369.6 um) and the
first VSS column (44.6 um) are about 39 um from the slices' outer pins. The
in-flight macros draw 34 W/mm2 under one M8 strap pair, 18.6 to 21.4 um
from the nearest VSS bump row. The spine's worst cells stand beside the
in-flight macros, where the macros cut the spine's M5 straps.

The first layout
----------------

top_grid_1 built the top from its grid stage to GDS with the grid of
grid_8 (commit 3d2ae4f), on the frozen slice of release 1.0. Every later
stage ran as before. The cost of the new stacked vias, against the layout
of release 1.0, rebuilt by the same laypnr version from its checkpoints:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - top_grid_1
   * - global route resources on M6 and M7 (tracks)
     - 2,016,032 and 2,128,260
     - 1,883,071 and 2,090,282
   * - their use after global routing
     - 3.42% and 5.34%
     - 3.35% and 5.22%
   * - overflow of the first routes, and at the end
     - 3,375 tracks on 1,695 edges, then 0
     - 3,889 tracks on 1,801 edges, then 0
   * - tightest area after global routing
     - 113% at (214.3, 8.0), 0.2% of the die over 100%
     - 106% at (192.7, 52.4), 0.1% of the die over 100%
   * - placed setup and hold at SS (ideal clock)
     - +82.8 and +2.7 ps
     - +81.7 and +2.5 ps
   * - global routes: setup at SS, hold at FF
     - +20.9 and +10.5 ps
     - +9.3 and +10.1 ps
   * - extracted: setup at SS, hold at FF
     - +29.8 and +10.2 ps
     - +52.6 and +9.6 ps
   * - router violations
     - 0
     - 0

The congestion figures come from the router's verbose report of the first
global route (``flow/top/route.tcl`` now asks for it). For release 1.0 the
same commands ran on its clock-tree checkpoint in a session of their own.
The placed figures are ``make report-top`` on each detailed placement.
Adding the report left the routed DEF unchanged byte for byte.

Judging the grid before detailed routing
----------------------------------------

top_grid_check_1 ran ``signoff run signoff/wqs_top.toml --only
power,ir,grid`` on the layout at global route, as the plan asked. The grid
check passed (7 of 7 items), but power and IR could not run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 302 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   ERROR ir           0 of 1 items passed, 302 s

The power check extracts the routed nets, and a layout at global route has
none. ``make grid-check-top`` therefore runs the grid check on the layout
at global route and the power, IR and grid checks on the routed layout,
whose grid is the same. Detailed routing of the top takes about a minute,
so nothing is lost. In top_grid_check_2 all three passed:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 107 s      (global route)
   PASS  grid         7 of 7 items passed, 142 s      (routed)
   PASS  power        3 of 3 items passed, 532 s
   PASS  ir           2 of 2 items passed, 736 s
   drop/VDD: 1.2223 % (at most 2), 8.56 mV at u_slice1 (324.288, 144.72)
   drop/VSS: 1.3136 % (at most 2), 9.2 mV at u_inflight3.u_macro (211.108, 54.96)
   static, with ideal supplies: VDD at the 256 points of power.sources; VSS at the 256 points of power.sources

Power was 293.7 mW (294.1 mW in release 1.0). The drop map
(``flow/top/drop_map.py`` on ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), one line for each slice or macro and for each
2 um square elsewhere, the worst 20 of each rail; top_signoff_8 gave the
same points:

.. code-block:: text

   VDD    1.222%   8.56  slice              324.29   144.72  u_slice1
   VDD    1.168%   8.18  spine              195.59   164.16  FILLER_606_3616
   VDD    1.142%   7.99  slice               89.59   144.72  u_slice0
   VDD    1.140%   7.98  slice              324.29    47.52  u_slice3
   VDD    1.116%   7.81  in-flight macro    202.47   152.16  u_inflight0.u_macro
   VDD    1.115%   7.80  in-flight macro    202.47    54.96  u_inflight2.u_macro
   VDD    1.063%   7.44  spine              194.99   164.16  FILLER_605_3605
   VDD    1.058%   7.41  slice               89.59    47.52  u_slice2
   VDD    1.028%   7.20  spine              195.64    66.96  u_inflight2_clock_buffer
   VDD    0.953%   6.67  spine              194.89    66.96  FILLER_246_3603
   VDD    0.935%   6.55  in-flight macro    211.11   152.16  u_inflight1.u_macro
   VDD    0.935%   6.54  band               400.81     0.54  FILLER_1_7417
   VDD    0.934%   6.54  band               401.00     0.54  FILLER_0_7420
   VDD    0.914%   6.39  in-flight macro    211.11    54.96  u_inflight3.u_macro
   VDD    0.906%   6.34  band               398.87     0.54  FILLER_1_7381
   VDD    0.886%   6.20  spine              195.88   137.16  FILLER_505_3622
   VDD    0.878%   6.15  spine              194.94   137.16  FILLER_506_3604
   VDD    0.864%   6.05  band               403.25     0.54  FILLER_0_7462
   VDD    0.784%   5.49  band               396.87     0.54  FILLER_1_7344
   VDD    0.761%   5.33  spine              196.18    51.84  PHY_EDGE_ROW_190_2_Right_1579
   VSS    1.314%   9.20  in-flight macro    211.11    54.96  u_inflight3.u_macro
   VSS    1.295%   9.07  slice               89.40    47.52  u_slice2
   VSS    1.223%   8.56  in-flight macro    211.11   152.16  u_inflight1.u_macro
   VSS    1.211%   8.47  slice              324.48    47.52  u_slice3
   VSS    1.152%   8.06  spine              195.64    67.23  u_inflight2_clock_buffer
   VSS    1.151%   8.06  slice               89.40   144.72  u_slice0
   VSS    1.142%   8.00  in-flight macro    202.47    54.96  u_inflight2.u_macro
   VSS    1.069%   7.48  slice              324.48   144.72  u_slice1
   VSS    1.065%   7.46  spine              194.99    67.23  FILLER_246_3605
   VSS    1.027%   7.19  spine              195.70   163.89  FILLER_604_3618
   VSS    1.021%   7.15  in-flight macro    202.47   152.16  u_inflight0.u_macro
   VSS    0.945%   6.61  spine              194.99   163.89  FILLER_605_3605
   VSS    0.901%   6.30  band                13.12     0.81  FILLER_1_237
   VSS    0.900%   6.30  band                12.85     0.81  FILLER_2_232
   VSS    0.875%   6.12  band                15.04     0.81  output4398
   VSS    0.847%   5.93  band                10.99     0.81  FILLER_1_198
   VSS    0.788%   5.51  spine              219.89    56.97  clkbuf_leaf_12_clk
   VSS    0.772%   5.40  spine              195.37    61.83  FILLER_226_3612
   VSS    0.769%   5.38  band                17.14     0.81  FILLER_1_312
   VSS    0.768%   5.37  spine              194.94    61.83  FILLER_226_3604

Causes, from the positions:

- The slices read at their middle lines. The worst, ``u_slice1`` on VDD
  and ``u_slice2`` on VSS, are the ones whose outer ends lie beyond the
  last bump column of their rail, fed from one side over about 39 um.
- The in-flight macros draw 8 mW each on 234 um2. ``u_inflight3`` on VSS
  is 21.4 um in y from the nearest VSS bump row, the farthest of the four.
- The spine's worst cells stand 2.7 um west of the west in-flight macros
  (x = 195 um), 0.8 um from a full-height spine strap. They share the M8
  straps that feed the macros, so they see the macros' drop plus a little
  of their own.
- The band rows now read 0.90 to 0.94%, against 1.68% and 1.26% fed along
  the straps in release 1.0.

Each is below the share with 0.69 points of margin or more, so nothing
further was changed.

Sign-off on the new grid
------------------------

top_signoff_8 ran the top's whole sign-off with ``--record`` on the layout
of top_grid_1 (commit 3d2ae4f), beside the frozen slice's views:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  routing      6 of 6 items passed, 655 s
   PASS  lvs          7 of 7 items passed, 863 s
   PASS  power        3 of 3 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1563 s
           note: static, with ideal supplies: VDD at the 256 points of power.sources; VSS at the 256 points of power.sources
   PASS  drc          3 of 3 items passed, 2841 s
           note: the deck ran on 168 of the die's 840 windows; --seed draws others
           note: 126098 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS wqs_top: 30 passed; not applicable: frozen, antenna, faults, record

The drop is that of top_grid_check_2, 1.2223% on VDD and 1.3136% on VSS.
The deck's markers in classes that stock blocks also break rose from
103,792 in 14 rules (top_signoff_7) to 126,098 in 15. The new class is
M8.S.8, with 177 markers in the sampled windows: the deck asks 1 um between
M8 shapes when either has an edge of 1 um or more, so every pair of the new
M8 straps, 0.5 um apart over the whole die, breaks it. The technology LEF
asks 0.5 um at this width, and the router's checker passes them. Sign-off
does not judge the class, and it is listed as a weakness of this grid. The
stacked vias raised V7.M8.AUX.2 from 13,992 to 24,769 and V5.M6.AUX.2 from
28,455 to 39,061 markers, both classes of the stock blocks.

slice_ir_2 ran ``--only power,ir,rebuilt`` on the frozen slice with the
feed points of the new grid, 2,457 stacked vias a rail (1,197 and 1,260
before): VDD 0.523% and VSS 0.438% against 0.66% and 0.65% in
slice_signoff_6, with the same 61.35 mW. top_straps_1 (``make
ir-straps-top``) fed every M9 strap of the new top over its length: 0.889%
on VDD and 0.860% on VSS, both at the spine's clock buffers beside the west
in-flight macros.

The top before and after the grid change, both signed off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top_signoff_7 (1.0)
     - top_signoff_8
   * - setup at SS, hold at FF
     - +37.1, +9.5 ps
     - +63.1, +9.4 ps
   * - power at the workload
     - 294.1 mW
     - 293.7 mW
   * - routed cells, cell area
     - 34,589, 6,038.6 um2
     - 34,274, 5,998.1 um2
   * - hold buffers
     - 3,016
     - 3,244
   * - SLVT share of the top's cells
     - 3.1%
     - 5.8%
   * - signal wire length
     - 352,749 um
     - 347,169 um
   * - bump-fed drop, VDD and VSS
     - 3.05%, 3.11% (top_ir_bumps_50)
     - 1.22%, 1.31%
   * - drop fed along every strap, VDD and VSS
     - 1.68%, 1.26%
     - 0.89%, 0.86% (top_straps_1)

Flat timing on the new top (flat_timing_8, ``make flat-timing``) gives func
setup +52.6 ps at SS and hold +9.6 ps at FF, TNS 0, shift setup
+8,941.6 ps, and every slice budget closed in all four instances (fabric
inputs 593.4 and outputs 589.6 of 620 ps at worst, scan outputs 698.8 of
750 ps). Scan shift through all 20 chains and the four-state runs passed,
each with its bad input caught, and ``make targets`` passed all 14 rows
with the slice's report of slice_ir_2 (drop added 1.745% on VDD and 1.751%
on VSS).

The slow corner
---------------

top_power_ss and slice_power_ss ran ``--only power`` with ``[power]
corner = "SS"`` on copies of the configurations: 60.68 mW for the slice
and 291.6 mW for the top, which counts each slice at its own run's
61.35 mW, so 46.2 mW for the top's own cells and macros. The block draws
289.0 mW at 0.63 V, 459 mA a rail against 420 mA at the typical corner.
The IR check runs at the typical corner, so these serve the derivation
only.

After the ECO
-------------

The ECO slice is that of release 1.0 byte for byte, and the top on it is
the new top's routed DEF. top_eco_signoff_2 ran the ECO top's whole
sign-off with ``--record``: SIGNOFF PASS, 31 checks, its ``[frozen]``
table starting from the new top's routed netlist. The drop is 1.229% on
VDD and 1.314% on VSS from the bumps, power 295.2 mW, setup +63.1 ps at SS
and hold +9.4 ps at FF. slice_eco_ir_1 ran ``--only power,ir,rebuilt`` on
the ECO slice: 0.527% and 0.440% (0.67% and 0.67% before), with 61.69 mW.
The targets on the ECO slice, read from those two runs, pass all 14 rows,
with the drop added at 1.756% and 1.754% and SLVT at 12.8% of the ECO
slice's cells and 11.3% of the design's. Flat timing after the ECO
(flat_eco_3) gives func setup +24.4 ps at SS and hold +9.6 ps at FF, TNS
0, shift setup +8,913.4 ps, every slice budget closed in all four
instances (fabric inputs 599.0 and outputs 584.5 of 620 ps at worst, scan
outputs 693.8 of 750 ps), and ``make eco-moved`` still counts 0 of 32,419
cells moved outside the change's cone.

Not checked
-----------

- The drc check ran on 168 of the top's 840 windows, as in release 1.0.
- The ECO top was not fed along the straps; only the frozen top was.
- The slow corner's drop was not analysed; the derivation scales the
  typical one.
- The estimates grid_1 to grid_8 are our own runs of the IR solver, not
  sign-off runs, on the 1.0 placement.
- ``flow/top/bump_sources.py`` stops when a bump has no strap of its net
  whole under its pad; with 4 um pads on the new top it stopped with "36
  VDD bumps have no M9 strap of their net whole under the pad", as it
  should.
