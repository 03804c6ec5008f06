Top grid to the deck's M8 spacing
=================================

From release 1.1 to 1.3 the top's M8 straps were 0.58 um wide and stood
every 1.08 um, VDD and VSS in turn, 0.5 um apart. The technology LEF asks
0.5 um at that width and the router's checker passed them, but the kit's
deck asks 1 um between two M8 shapes once either has an edge of 1 um or
more (M8.S.8), and it marked every pair. Sign-off counts the class among
those that stock blocks also break and does not judge it, but the top routes
no signal above M7, so every M8 shape is the grid's own. This record
measures that grid, splits its drop by layer, and gives the grid of release
1.4, whose straps stand 1.04 um apart.

The M8 of release 1.3
---------------------

``make m8-table-top`` (``flow/top/m8_table.py``) on the routed top of
release 1.3 (DEF ddad2be12140), with the markers of its sign-off in
release_1_3b:

.. code-block:: text

   M8 straps
     VDD   89 straps  width 0.580 um  x 0.000 to 414.288 um
     VSS   89 straps  width 0.580 um  x 0.000 to 414.288 um
     centre to centre 1.080 um: 177 pairs
     gap 0.500 um: 177 pairs
     lowest centre 0.540 um (VDD), highest 191.700 um (VSS)
   M8 via landings
     VDD  via7_8_120_569_7_1_78_78                  8  M8 0.054 x 0.568 um
     VDD  via7_8_120_580_7_1_78_78              11170  M8 0.054 x 0.580 um
     VDD  via8_9_3800_580_5_33_114_114           3649  M8 3.688 x 0.580 um
     VSS  via7_8_120_580_7_1_78_78              11178  M8 0.054 x 0.580 um
     VSS  via8_9_3800_580_5_33_114_114           3649  M8 3.688 x 0.580 um
     landings reaching past their strap: 0
   M8.S.8 markers: 177
     between VDD and VSS straps 0.500 um apart: 89
     between VSS and VDD straps 0.500 um apart: 88
     elsewhere: 0

The M8 holds only the die-wide straps and the landings of the vias from
M7 and to M9, all inside their straps. The band straps are on M5, and the
bumps land on M9, so there are no band straps or pad landings on M8. Each
marker is the whole gap between two straps, 414.288 um long, and every one
of the 177 gaps is marked.

Drop split by layer
-------------------

``flow/top/drop_split.py`` solves each rail of the routed top with the
instance powers, layer resistances and bump table of the top's sign-off,
first as laid out and then with M9 and V8, M8, the stacked vias (V5 to V7
with their M6 and M7 pads), M5, and M1 to M4 made ideal one group after the
other, from the bumps down. A group's part is the drop that making it ideal
removes after the groups above it, so the parts add up to the whole. As
laid out it gives the sign-off's figures to the hundredth of a millivolt
(8.56 and 9.17 mV on release 1.3, 10.32 and 11.31 mV on the new grid). The
worst point of each region, in mV (drop_split_1_3 on release 1.3 with the
powers of release_1_3b; drop_split_a on top_grid_a with the powers of
top_grid_check_a):

.. list-table::
   :header-rows: 1
   :widths: 8 26 9 9 9 9 9 9

   * - Rail
     - Point, run
     - M9
     - M8
     - Vias
     - M5
     - M1-M4
     - Whole
   * - VDD
     - ``u_slice1`` middle line, 1.3
     - 3.37
     - 0.94
     - 2.87
     - 1.37
     - 0.00
     - 8.56
   * - VDD
     - ``u_slice1`` middle line, new
     - 3.46
     - 1.31
     - 3.05
     - 2.48
     - 0.00
     - 10.32
   * - VSS
     - ``u_slice2`` middle line, 1.3
     - 3.53
     - 0.94
     - 2.75
     - 1.85
     - 0.00
     - 9.07
   * - VSS
     - ``u_slice2`` middle line, new
     - 3.11
     - 1.32
     - 3.00
     - 2.93
     - 0.00
     - 10.37
   * - VSS
     - ``u_inflight3``, 1.3
     - 3.65
     - 1.20
     - 1.38
     - 0.22
     - 2.73
     - 9.17
   * - VSS
     - ``u_inflight3``, new
     - 4.03
     - 1.78
     - 2.18
     - 0.58
     - 2.73
     - 11.31
   * - VDD
     - ``u_inflight0``, 1.3
     - 2.30
     - 1.27
     - 1.12
     - 0.17
     - 2.95
     - 7.81
   * - VDD
     - ``u_inflight0``, new
     - 2.74
     - 1.87
     - 1.56
     - 0.35
     - 2.95
     - 9.47
   * - VDD
     - spine beside ``u_inflight2``, 1.3
     - 1.15
     - 0.94
     - 0.21
     - 0.04
     - 6.03
     - 8.38
   * - VDD
     - spine beside ``u_inflight2``, new
     - 1.34
     - 1.35
     - 0.28
     - 0.12
     - 4.38
     - 7.46
   * - VDD
     - south-east band, 1.3
     - 0.02
     - 2.02
     - 0.16
     - 0.00
     - 3.39
     - 5.59
   * - VDD
     - south-east band, new
     - 0.21
     - 2.91
     - 0.21
     - 0.39
     - 3.40
     - 7.12

For the slices the M1 to M4 part is zero, because the top sees a slice only
as its M5 pins, which take the slice's current at their middle line. The
slice's own drop below its pins is the slice's sign-off, fed at the top's
stacked vias. At the slices' middle lines the dense M8 of release 1.3
carried under 1 mV, and the stacked vias and the pins' M5 about 4.2 mV. So
the dense straps served to bring a via close to each pin's middle, not to
spread current, and a wider gap costs mainly M5 between the middle line
and the nearest via. The spine's M1 to M4 part fell because the new
placement put the worst spine cell, the clock buffer of ``u_inflight2``, on
another row; the grid did not change below M5.

The slice's own drop is judged by its sign-off, fed at the top's stacked
vias over its pins. ``make drop-split-slice`` splits it the same way from
the feed points down (M5, then M4 with V4, then M1 to M3 with V1 to V3),
with the slice's powers and the feed table of each grid (drop_split_slice_1_3
with release_1_3b's powers, drop_split_slice_a with slice_ir_a's):

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 10 10 10

   * - Rail
     - Point, feed table
     - M5
     - M4
     - M1-M3
     - Whole
   * - VDD
     - clock buffer of ``u_next0`` (north edge), 1.3
     - 0.14
     - 0.32
     - 3.20
     - 3.66
   * - VDD
     - clock buffer of ``u_next0``, new
     - 0.23
     - 0.32
     - 3.20
     - 3.75
   * - VSS
     - clock buffer of ``u_flow_state`` (north edge), 1.3
     - 0.00
     - 0.25
     - 2.81
     - 3.06
   * - VSS
     - clock buffer of ``u_flow_state``, new
     - 0.20
     - 0.25
     - 2.81
     - 3.27
   * - VDD
     - ``u_flow_state`` memory, 1.3
     - 0.67
     - 1.26
     - 0.00
     - 1.93
   * - VDD
     - ``u_flow_state`` memory, new
     - 2.20
     - 1.26
     - 0.00
     - 3.46

The slice's worst cells lose their drop in M1 to M3, beside the memories'
clock buffers under the north edge, which no top grid reaches. The top's
grid reaches the slice only through its M5, where a third fewer feed
points add 0.1 to 0.2 mV at the worst cells and 1.5 mV at the memories,
which stay below the worst cells.

The new grid
------------

Three layouts of 0.58 um straps with 1 um gaps were weighed on the split
above, before any run (Top floorplan, section M8 spacing):

- straps every 1.62 um, 0.81 um either side of the pins' middle line, so
  both rails have vias 0.81 and 2.43 um from it (4.2 ohm a pin);
- VDD on the middle line and VSS 1.62 um either side (VDD 2.7, VSS
  4.7 ohm), worse on VSS, the rail with less margin;
- 1.16 um straps every 2.16 um, which keep the M8 sheet of 1.3 but put the
  vias 1.08 and 3.24 um from the middle (5.1 ohm).

Wider straps cannot add cuts to a stacked via, whose M6 pad may not be
taller than 640 nm (M6.W.2), so the first was taken. The grid stage
changes only its M8 section. The straps' pitch of 3.24 um a rail is a
thirtieth of the 97.2 um between the rows of slices, and the slice pins'
ends, 42.13 um from the middle line, lie 0.5 um clear of the nearest
straps, so no stacked via is cut (the grid log has no PDN-0195).

The proposal went to one reviewer before the first trial's results; the
trial was started before the review, because the top reaches a routed
layout in about five minutes. The six findings and the answer to each are
rows MG1 to MG6 of the design review (section Review of the M8 grid for the
deck's spacing). None changed the grid; each was answered by a measurement
of top_grid_a.

top_grid_a
----------

The top from its grid stage to GDS with the new M8, on the frozen slice,
every later stage unchanged (``make gds-top extract-top``, the top's
detailed route at 8 threads):

.. code-block:: text

   M8 straps
     VDD   59 straps  width 0.580 um  x 0.000 to 414.288 um
     VSS   59 straps  width 0.580 um  x 0.000 to 414.288 um
     centre to centre 1.620 um: 117 pairs
     gap 1.040 um: 117 pairs
     lowest centre 1.350 um (VSS), highest 190.890 um (VDD)
   M8 via landings
     VDD  via7_8_120_580_7_1_78_78               7456  M8 0.054 x 0.580 um
     VDD  via8_9_3800_580_5_33_114_114           2419  M8 3.688 x 0.580 um
     VSS  via7_8_120_580_7_1_78_78               7436  M8 0.054 x 0.580 um
     VSS  via8_9_3800_580_5_33_114_114           2419  M8 3.688 x 0.580 um
     landings reaching past their strap: 0

One pin line of ``u_slice0`` (x 160 to 172 um, y 140.5 to 149 um, the
pins' middle line at 144.72 um), drawn by ``make picture-grid-top`` from
the merged GDS (the first from release 1.3's GDS by the same script) with
M5 in blue, the cuts of V5 to V7 in black and M8
hatched in red, in release 1.3 and in top_grid_a. The slice's VDD and VSS
pins are the blue pairs, each strap crossing of a pin of its own net holds
a stacked via, and in release 1.3 the straps stand closer than their own
width:

.. image:: top_grid_pin_line_1_3.png
   :width: 450

.. image:: top_grid_pin_line.png
   :width: 450

The straps at the die's south and north edges stand 1.06 um from them. The
layout against release 1.3, both built by the same flow from the same
netlist and slice:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - top_grid_a
   * - global route resources on M5, M6 and M7 (tracks)
     - 687,951, 1,883,071, 2,090,282
     - 688,406, 1,981,967, 2,115,396
   * - their use after global routing
     - 17.36%, 3.29%, 5.34%
     - 17.39%, 3.35%, 5.29%
   * - overflow of the first routes, and at the end
     - 4,082 tracks on 1,876 edges, then 0
     - 3,915 tracks on 1,818 edges, then 0
   * - tightest area after global routing
     - 104% at (193.8, 49.0)
     - 107% at (192.7, 51.3)
   * - global routes: setup at SS, hold at FF
     - +24.6, +10.0 ps
     - +21.0, +10.0 ps
   * - the flow's extraction: setup at SS, hold at FF
     - +38.6, +8.1 ps
     - +31.0, +9.4 ps
   * - router violations
     - 0
     - 0
   * - routed cells, cell area, hold buffers (``make hold-buffers``)
     - 32,099, 5,819.2 um2, 813
     - 32,179, 5,813.4 um2, 986
   * - stacked vias over each slice
     - 4,914
     - 3,276

The new grid gives back 98,896 M6 tracks and 25,114 M7 tracks to global
routing. The hold buffers rose by 173, within the 1,000 that the top may
have, with 14 to spare: the new placement and tree took more on the slice
outputs (512) and put 60 on memory and slice pins, where release 1.3 had
none. The cause was not traced further.

make grid-check-top (top_grid_check_a) judged the grid on the layout at
global route and the power, IR and grid checks on the routed one:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 76 s      (global route)
   PASS  grid         7 of 7 items passed, 108 s     (routed)
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed, 680 s
   figures: power_mw=292.64
   VDD    1.474%  10.32  slice              324.29   144.72  u_slice1
   VSS    1.615%  11.31  in-flight macro    211.11    54.96  u_inflight3.u_macro

top_straps_3 (``make ir-straps-top``) fed every M9 strap of top_grid_a over
its whole length, which leaves only the local drop: 0.856% on VDD and
0.910% on VSS, both at the slices' middle lines (0.90% and 0.81% in
release 1.3, at the spine's clock buffers). The local drop is then 6.0 and
6.4 mV, 0.4 mV over the 6 mV that Top floorplan, section Power grid,
allows it on VSS, and the spreading drop 4.3 and 4.9 mV, within its 5 mV.

slice_ir_a judged the frozen slice's power and IR with the feed table
written from top_grid_a (1,638 stacked vias a rail, 2,457 before): VDD
0.54%, VSS 0.47%, against 0.52% and 0.44% on the 1.3 grid. The two levels
add up to 2.01% on VDD and 2.08% on VSS, within the 3% (``make targets``
in release_1_4: 2.010% and 2.082%).

Sign-off
--------

top_signoff_11 ran the top's whole sign-off with ``--record`` on
top_grid_a, beside the frozen slice's views:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 1010 s
   PASS  routing      6 of 6 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 2033 s
   PASS  mutants      2 of 2 items passed, 3417 s
   PASS  drc          3 of 3 items passed, 3446 s
           note: the deck ran on 168 of the die's 840 windows; --seed draws others
           note: 107426 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS wqs_top: 30 passed; not applicable: frozen, antenna, faults, record
   drop/VDD: 1.4737 % (at most 2), 10.3 mV at u_slice1 (324.288, 144.72)
   drop/VSS: 1.615 % (at most 2), 11.3 mV at u_inflight3.u_macro (211.108, 54.96)

Setup at SS is +42.9 ps and hold at FF +9.4 ps (1.3: +51.6 and +8.1 ps),
the power 292.64 mW (292.76), the cell area 5,813.4 um2 (5,819.2) and the
signal wire 335,470 um (336,521). top_eco_signoff_4 renewed the recorded
figures of the top on the ECO slice with a partial run (slack, power, size,
routing, placement): +42.9 and +9.4 ps, 294.33 mW. Flat timing closes
every slice budget before and after the ECO (flat_timing_10: +31.0 ps at
SS, +9.4 ps at FF; flat_eco_5: +7.4 and +9.4 ps, the setup inside the ECO
slice as in release 1.3). ``make targets`` passes 15 of 15, with the new
target ``m8_spacing_top`` read from the drc check's marker list, and
``make targets-check-fails`` caught the list with one M8.S.8 marker added.

The deck's markers by rule in the default draw of sign-off's windows and
in two further draws (``signoff run signoff/wqs_top.toml --only drc --seed
N``, each with its own ``--out``), on release 1.3 (release_1_3b,
drc_1_3_s1, drc_1_3_s2) and on the new grid (top_signoff_11, drc_a_s1,
drc_a_s2). Each draw holds 168 of the die's 840 windows, and a seed draws
the same windows on both layouts, since their dies are equal. Every drc
check passed (3 of 3 items):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Rule
     - 1.3 default
     - 1.3 seed 1
     - 1.3 seed 2
     - new default
     - new seed 1
     - new seed 2
   * - V5.M6.AUX.2
     - 38,698
     - 37,738
     - 37,657
     - 29,672
     - 29,040
     - 29,126
   * - V7.M8.AUX.2
     - 24,703
     - 24,751
     - 24,344
     - 16,420
     - 16,574
     - 16,253
   * - V4.M5.AUX.2
     - 24,054
     - 24,584
     - 24,317
     - 24,052
     - 24,584
     - 24,313
   * - LIG.S.4-5
     - 10,634
     - 10,357
     - 10,409
     - 10,649
     - 10,352
     - 10,381
   * - V2.M3.AUX.2
     - 10,627
     - 10,693
     - 10,658
     - 10,659
     - 10,693
     - 10,656
   * - M1.S.2
     - 10,597
     - 10,328
     - 10,380
     - 10,612
     - 10,326
     - 10,338
   * - M4.S.5
     - 4,029
     - 4,298
     - 3,986
     - 3,839
     - 4,112
     - 3,840
   * - M5.S.5
     - 732
     - 694
     - 698
     - 700
     - 661
     - 680
   * - LIG.LISD.S.7
     - 298
     - 344
     - 340
     - 298
     - 344
     - 340
   * - GATE.S.1
     - 242
     - 231
     - 231
     - 253
     - 220
     - 231
   * - M8.S.8
     - 177
     - 177
     - 177
     - 0
     - 0
     - 0
   * - V0.S.1
     - 160
     - 173
     - 176
     - 160
     - 173
     - 176
   * - M4.S.3
     - 73
     - 90
     - 83
     - 71
     - 84
     - 79
   * - M4.S.4
     - 35
     - 44
     - 45
     - 39
     - 46
     - 47
   * - GATE.ACTIVE.S.4
     - 2
     - 1
     - 3
     - 2
     - 1
     - 3
   * - all
     - 125,061
     - 124,503
     - 123,504
     - 107,426
     - 107,210
     - 106,463

M8.S.8 marked 177 gaps in every draw of release 1.3, since each marker
runs the width of the die, and none in any draw of the new grid. No rule
is new.

The via rules fall with the third fewer stacked vias (V5.M6.AUX.2 and
V7.M8.AUX.2 mark the vias' pads, whose width differs from the wire's). The
other rules change little and both ways between draws (default, seed 1,
seed 2: GATE.S.1 +11, -11 and 0; LIG.S.4-5 +15, -5 and -28; M1.S.2 +15, -2
and -42; V2.M3.AUX.2 +32, 0 and -2; M4.S.4 +4, +2 and +2). These come from
the new placement, which puts other cells and wires in the same windows;
the grid did not change below M5 outside the stacked vias.
