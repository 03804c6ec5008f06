Top floorplan
=============

The top level places four copies of the hardened slice in a 2x2 array around
a vertical spine. The spine holds all of the top's own cells and the four
in-flight macros, and it runs the full height of the core, through the
channel between the north and south slices. The scripts in ``flow/top/``
find the slices and macros by their master names and derive every size
below from the slice's abstract and the synthesized netlist, so a new
synthesis or a new slice outline moves the floorplan without edits.

Outline
-------

We derive the die from three figures:

- the slice outline, which the slice flow fixes (170.208 x 86.4 um at
  present),
- the spine width, which holds the top's cell and macro area at 52%,
- the channel between the north and south slices and the margin to the die
  edge.

The spine's area counts every flop as its scan twin (SDFH in place of DFFHQN,
0.3645 against 0.2916 um2 at the smallest drive), because the flops are
swapped right after the floorplan. The channel is the largest multiple of
2.16 um below the 12 um that the specification allows (10.8 um), and the
edge margin is 4.32 um. Slices and macros are placed on steps of 0.432 um in
x and 2.16 um in y, which keeps the sites and the M1 to M5 tracks of every
copy in step with those of the top. ``place_macro`` moves each mirrored copy
a further 0.024 um east onto the tracks, so the die is one step wider on the
east side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Rule
     - Current value
   * - top cell area, scan flops counted
     - from the netlist
     - 5,229 um2 (9,143 flops)
   * - in-flight macros
     - 4 x 8.36 x 28 um
     - 936 um2
   * - spine height
     - 2 slices and the channel
     - 183.6 um
   * - spine width
     - area / 0.52 / height, rounded up to 0.432 um
     - 64.8 um
   * - die
     - 2 slices, spine and margins
     - 414.288 x 192.24 um
   * - core
     - die less 1.512 um on each side in x and 0.27 um in y
     - 410.832 x 191.7 um

The current values come from the netlist of the present top RTL, whose cell
area (4,562 um2 before the scan swap) is above the 4,000 um2 of the
estimate, so the spine is 64.8 um wide rather than about 52 um and the die
is about 414 um wide, 2.16 times its height.

Placement rows exist in the spine and in four short bands beside the die
edge. The rows that ``initialize_floorplan`` lays across the core are cut
back to the spine's width and to the spine's height of 183.6 um, for which
its width was sized, so no top cell lands in the channel, where the fabric
wires cross between the slices. The core reaches to within a row of the die
edge so that the bands fit between each slice and the edge. Each band lies
over the fabric pins of one slice, 6 um wider than the pins on either side.
Its seven full rows are 24.4 x 1.89 um at present, and short stubs of
rows at the die edge reach up to two rows short of the slice. The bands
hold the buffers of the fabric ports, one for each port, a few um from both
the top's pin and the slice's pin. The placer leaves the bands empty, since
nothing else in the top connects there.

Slices and macros
-----------------

- ``u_slice0`` (north-west) and ``u_slice2`` (south-west) are placed R0,
  ``u_slice1`` (north-east) and ``u_slice3`` (south-east) MY. Every slice
  faces the spine with its link, clock, reset and scan pins, and north stays
  north.
- Each in-flight macro (``u_inflight<s>.u_macro``, slice ``s`` taken from
  its instance name) faces its slice's link pins across the slice's X1 and
  X2 logic, level with the middle of those pins. The west and east macros
  of a row stand back to back on the centre line of the spine. West macros
  are R0 and east macros MY, so each macro's pins face its own slice.
- The macros stay clear of the slices' edges, because the slice places its
  link pins along the whole of its spine side, and a macro there would
  close the M1 to M4 access of the pins behind it.
- Rows keep 2 um from every in-flight macro. The spine rows run from
  x = 174.528 to 239.328 um, so they reach the east edge of ``u_slice0``
  and ``u_slice2`` and stop 0.024 um short of the west edge of
  ``u_slice1`` and ``u_slice3``; the slices block M1 to M5 over their
  area, so cells beside them reach their pins only from the spine side.
  The band rows hold the fabric ports' buffers, which must stand at the
  pins. Their full rows cover y 0.27 to 2.16 um below the south slices,
  which start at 4.32 um, and 190.08 to 191.97 um above the north slices,
  which end at 187.92 um, and stubs of rows at the die edge reach to within
  two rows (0.54 um) of the slices.
- Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row and every
  25 um along it.

Pins
----

The client pins are laid out port by port, west to east in the order 0, 1,
4, 5, 2, 3, 6, 7, so that each half of the spine has the ports that its two
slices serve in the workload (ports ``2s`` and ``2s+1`` to slice ``s``).
Each port has a window on M5 within the spine and a window on M7 on the
140 um centred on the spine. Its pins run in the order of the interface
(request valid, request data from bit 0, request credit, response valid,
response data from bit 0, response credit), and the first of them take the
M5 window. The M5 pitch is at least two tracks (0.096 um) and the M7 pitch
at least two tracks (0.128 um). Clock, reset and scan pins take the middle
of the spine's M5 window, with ``clk`` at its centre.

The spine rows run from x = 174.528 to 239.328 um, so the spine's centre is
at 206.928 um. The table gives the pins of the routed top (top_route_9, the
current build), measured in its DEF. Every window is centred on the spine
to within 0.012 um.

Every fabric pin of the top lies straight above the ``fabric_n`` pin of a
north slice, or straight below the ``fabric_s`` pin of a south slice, on the
slice pin's layer. The wire from the top's pin to the slice is therefore a
short run across the 4.32 um margin through the port's buffer in the band,
and the hop between a north and a south slice a straight run across the
channel.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Pins
     - Count
     - Edge
     - Layer
     - Extent (top_route_9)
   * - client, M5 window
     - 608
     - south
     - M5
     - 76 a port, within the spine (175.644 to 238.188 um, centre
       206.916 um)
   * - client, M7 window
     - 832
     - south
     - M7
     - 104 a port, 140 um centred on the spine (137.040 to 276.816 um,
       centre 206.928 um)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 43
     - south
     - M5
     - middle of the spine (204.924 to 208.956 um), ``clk`` at 206.940 um
   * - ``fabric_n_*``
     - 260
     - north
     - M5
     - above the corridors of ``u_slice0`` and ``u_slice1``
   * - ``fabric_s_*``
     - 260
     - south
     - M5
     - below the corridors of ``u_slice2`` and ``u_slice3``

Client nets whose pins lie beside the spine reach it on M6 and M7 over
slices 2 and 3. No other top signal net crosses a slice, but these layers
are not free over the slices. Every crossing of an M8 strap with a slice's
M5 strap has a stacked via, and each stacked via has an M6 pad and an M7
pad of 0.58 um. Over each slice the routed top holds 4,914 of them (2,457
on each rail), and their cost to routing is given under Power grid.

Power grid
----------

The top carries power on M8 and M9 over the whole die and reaches down to
its rails only in the spine, the bands and the in-flight macros. The
slices' supply pins are their M5 straps, which the M8 straps join from
above through stacked vias. The chip feeds the M9 straps from its bumps
(Specification, section Power). We design the grid for that feed and for
the way the IR analysis loads it.

Load
~~~~

The sign-off's IR analysis takes the power of the workload at the typical
corner, 294.1 mW (top_signoff_7), at 0.7 V: 420 mA on each rail. At SS,
0.63 V, the same workload draws 289.0 mW (4 x 60.68 mW in the slices and
46.2 mW in the top, runs slice_power_ss and top_power_ss), or 459 mA,
because the memories' fixed 3 mW and the leakage at 100 C do not fall with
the supply. We size the grid on the typical load that sign-off judges. At
the slow corner the same grid would drop 9% more current over a supply 10%
lower, so its percentages would read 1.21 times the typical ones. The
current is far from even:

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Load
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Density (W/mm2)
   * - each slice
     - 61.35
     - 87.6
     - 14,706
     - 4.2
   * - each in-flight macro
     - 8.0
     - 11.4
     - 234
     - 34
   * - spine cells
     - 16.8
     - 24.0
     - 11,900
     - 1.4
   * - whole die
     - 294.1
     - 420
     - 79,643
     - 3.7

Each in-flight macro counts with the power that its Liberty view gives at
the workload (5.0 mW) plus the 3 mW that the specification's limits add to
every memory, so the analysis loads it with 8.0 mW rather than 3 mW. The
analysis takes a hardened block's current in at the middle of each of its
supply pin shapes, and a macro's likewise. Each slice pin, an M5 strap
0.12 um wide and 84.3 um long, therefore takes 1.39 mA (87.6 mA over 63
pins a rail) at one point on the slice's middle line, and each M4 bar of an
in-flight macro takes 0.60 mA at the macro's middle. The grid must bring
that current to two lines across the die, one through each row of slices.

Layers
~~~~~~

The IR analysis uses these resistances. The M8 and M9 values apply to
every width, so a wider strap is the only way to lower them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Ohm per square or cut
     - As used here
   * - M1, M2
     - 1.268, 0.832
     - 0.018 um rails: 70 and 46 ohm/um, 28 ohm/um as a pair
   * - M4
     - 0.487
     - macro supply bars of 0.096 um: 5.1 ohm/um
   * - M5
     - 0.463
     - straps and slice pins of 0.12 um: 3.9 ohm/um
   * - V5, V6, V7
     - 11.8, 8.2, 8.2
     - a stacked via M5 to M8 of seven cuts a level: 4.0 ohm
   * - M8
     - 0.401
     - 0.58 um straps: 0.69 ohm/um
   * - V8
     - 6.3
     - 165 cuts at each M8 and M9 crossing: 0.04 ohm
   * - M9
     - 0.401
     - 3.8 um straps: 0.11 ohm/um

Budget
~~~~~~

The top's share is 2% of 0.7 V, or 14 mV on each rail. We split it into
what each load takes below M8, which we call the local drop, and what the
bumps and the two top layers take to bring the current across the die,
which we call the spreading drop. The local drop is what the analysis
reads when it feeds every M9 strap over its whole length, and the
difference to the bump-fed drop is the spreading drop, so the two parts can
be measured apart. We allow 6 mV (0.86%) for the local drop and 5 mV
(0.71%) for spreading, and keep 3 mV for the layout and for the difference
between our estimates and the sign-off run.

Local drop
~~~~~~~~~~

- Slices. A slice pin's current runs along the 0.12 um M5 strap from its
  middle to the nearest stacked vias, and up through them. With the 1.0
  grid (M8 every 4.32 um a rail) the middle of a pin lay 0.61 um from one
  via and 3.71 um from the next on one rail, and 1.55 and 2.77 um on the
  other, which costs 6.0 and 7.8 mV through the M5 and the two nearest
  stacked vias. Releases 1.1 to 1.3 placed the M8 straps every 1.08 um,
  0.54 um either side of the pins' middle line, for 4.5 mV, but their
  0.5 um gaps break the deck's M8 spacing (section M8 spacing below). The
  straps now stand every 1.62 um, VSS and VDD in turn, 0.81 um either side
  of the middle line. Each rail then has vias 0.81 um on one side of that
  line and 2.43 um on the other, 26 along each pin, which gives 4.2 ohm, or
  5.9 mV at 1.39 mA, with the M5 and the stacked vias in about equal parts.
  The pitch of 3.24 um a rail is a thirtieth of the 97.2 um between the
  north and south rows, so both rows see the same straps, and the pins'
  ends, 42.13 um from the middle, stay 0.5 um clear of the straps beside
  them, so every stacked via is whole.
- Bands. The band rows beside the fabric pins are 24.4 um long and were fed
  only at both ends, so the rails' middle was 12 um from a strap. The fabric
  pins take every M5 track from 7.5 to 19.9 um, so we add a pair of M5
  straps on each side of the pin group. The longest stretch of rail is then
  about 12.6 um, fed at both ends, which cuts its drop by 3.7 times.
- In-flight macros. Each M4 bar takes 0.60 mA at the macro's middle and
  the M5 straps over the macro stand every 2.16 um, so the nearest lies
  within 0.44 um (1.1 mV). The macro has 24 to 27 stacked vias a rail
  (39 in releases 1.1 to 1.3, 18 to 21 in 1.0), which carry about 0.45 mA
  and drop 1.8 mV each.
- Spine. The spine's cells draw 1.4 W/mm2 and take their current from the
  M5 straps every 5.4 um through 0.018 um rails. A rail's drop between two
  straps is below 0.1 mV, so the spine keeps its M5 straps. Its worst cells
  sit beside the in-flight macros and share their M8 straps.

Spreading
~~~~~~~~~

Each rail has 32 bumps, so a bump carries 13 mA on average and up to
15 mA over a slice. From a bump the current runs along M9 north and south
and along M8 east and west. For the mesh the M9 straps of one rail give
0.401 x 10 / 3.8 = 1.06 ohm per square and the M8 straps 0.401 x 2.16 /
0.58 = 1.49 ohm per square. Current spreading from a source of radius r0 to
a load line at distance h in such a sheet drops I x sqrt(Rx x Ry) / (2 pi)
x ln(h / r0), and then runs up to 25 um along the line to meet the current
of the next bump. With 13 to 15 mA, h = 11.1 to 13.9 um (the bump rows
lie that far from the slices' middle lines) and r0 = 5 um, the first term
is 2.0 to 3.1 mV and the second about 3.5 mV, 5.5 to 6.6 mV in all, above
the 5 mV that we allow. This simple model overstates the second term,
because each line is fed from bump rows on both sides. The estimates below
measured 3.6 mV on VDD and 4.1 mV on VSS between the two feeds. The worst
cases are the ends of the slices beyond the last bump column (about 39 um
from the east pins of ``u_slice1`` and ``u_slice3`` on VDD, and from the
west pins of ``u_slice0`` and ``u_slice2`` on VSS), the in-flight macros,
18.6 to 21.4 um from the nearest VSS bump row, and the south-east band,
30.5 um from the nearest VDD bump and with no VDD pad over it. The bump
array is fixed, so this part can only be lowered by wider straps and by
feeding each bump over more of its pad.

- M9 carries no signal, so its straps are as wide as the rules allow. The
  deck's M9.W.5 check shrinks each shape by 1 um twice from every side, so
  anything wider than 4 um fails it. We take 3.8 um straps at 10 um a rail,
  which leaves 1.2 um between rails (wide M9 needs 1.0 um).
- A 10 um pitch divides the 50 um of the bump array, so every pad can sit
  on the same straps. We place the VDD straps 5 um either side of each VDD
  bump column and the VSS straps likewise, and every pad then covers two
  whole straps of its own net and is fed at eight points instead of four
  or fewer.
- M8 takes the current east and west. Its straps are 0.58 um wide, the
  most that the stacked vias' M6 pads allow, and must stand 1 um apart
  (M8.S.8), so at 1.62 um a strap they fill 36% of the layer and give
  0.401 x 3.24 / 0.58 = 2.24 ohm per square for one rail. Releases 1.1 to
  1.3 filled 54% with 0.5 um gaps, for the 1.49 ohm per square above.

Estimates
~~~~~~~~~

Each step was estimated on the routed top of release 1.0, with its grid
rebuilt by a variant of ``flow/top/grid.tcl`` and analysed by OpenROAD's
``analyze_power_grid`` with the instance powers and layer resistances of
the sign-off run, and with each bump's feed points as boxes 1 um long on
the strap (runs grid_1 to grid_8, ``runs/top_grid_bumps.rst``). On the 1.0
grid these estimates read 3.13% and 3.19%, where the sign-off run read
3.05% and 3.11% (top_ir_bumps_50), so they err on the high side. The
straps column feeds every M9 strap over its whole length and gives the
local drop.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - Bumps VDD
     - Bumps VSS
     - Straps VDD, VSS
   * - release 1.0 (grid_1)
     - 3.13%
     - 3.19%
     - 1.68%, 1.26%
   * - M9 4.4 um at 10.8 um, which fails M9.W.5 (grid_2)
     - 2.36%
     - 2.21%
     - 1.68%, 1.27%
   * - and M8 1.16 um at 4.32 um (grid_3)
     - 2.07%
     - 1.82%
     - 1.66%, 1.26%
   * - M9 3.8 um at 10 um on the bumps, M8 every 1.08 um, band straps,
       seven cuts a level (grid_8)
     - 1.25%
     - 1.35%
     - 0.73%, 0.77%

The last row is the grid of this release. Its worst spots are the slices'
middle lines and the in-flight macros (1.25% on VDD at ``u_slice1``, 1.35%
on VSS at ``u_inflight3`` and ``u_slice2``), the spine beside the in-flight
macros (1.12%) and the band rows (0.94%). The local drop, 5.1 and 5.4 mV,
and the spreading drop, 3.6 and 4.1 mV, are within their shares.

On the routed top with this grid, the sign-off reads 1.22% on VDD and 1.31%
on VSS fed from the bumps (top_signoff_8), and 0.89% and 0.86% fed along
every M9 strap (top_straps_1). On the top of release 1.2, with its new
clock tree, they read 1.22% and 1.31% (top_signoff_10), and 0.90% and
0.81% (top_straps_2). The local drop of the routed top, 6.2 and
6.0 mV at the spine's clock buffers beside the west in-flight macros, is
0.2 mV over its share on VDD. The new placement put the clock buffer of
``u_inflight0`` on the rail one row higher than in release 1.0, where the
estimate read 4.4 mV; the difference was not traced further. The whole
drop stays 5.4 and 4.8 mV below the 14 mV. The slice reads
0.52% and 0.44% fed at the new grid's stacked vias (slice_ir_2), so the
two levels add up to 1.75% on each rail.

With the M8 of release 1.4 the routed top reads 1.47% on VDD, at the middle
line of ``u_slice1``, and 1.62% on VSS, at ``u_inflight3`` (top_grid_check_a),
and the slice 0.54% and 0.47% fed at the new stacked vias (slice_ir_a).
Fed along every M9 strap it reads 0.86% and 0.91%, at the slices' middle
lines (top_straps_3), so the local drop is 6.0 and 6.4 mV, 0.4 mV over its
6 mV share on VSS, and the spreading drop 4.3 and 4.9 mV. The whole drop
stays 3.7 and 2.7 mV below the 14 mV.

M8 spacing
~~~~~~~~~~

The kit's deck asks 1 um between two M8 shapes once either has an edge of
1 um or more (M8.S.8). Every strap of the grid has such edges, so the rule
sets the gap between every pair of straps, of either net. The technology
LEF asks only 0.5 um at 0.58 um width, and the router's checker follows the
LEF, so the 0.5 um gaps of releases 1.1 to 1.3 routed clean, but the deck
marked every one of their 177 pairs (``runs/top_grid_m8.rst``). The top
routes no signal above M7, so every M8 shape is the grid's.

The split of the bump-fed drop by layer (``make drop-split-top``) showed
where the dense M8 paid. At the middle line of ``u_slice1`` on VDD, release
1.3 dropped 3.4 mV in M9, 0.9 mV in M8, 2.9 mV in the stacked vias and
1.4 mV in the slice pin's M5. So M8 itself carried little, and the dense
straps served mostly to bring a via close to each pin's middle. Three
layouts of 0.58 um straps with 1 um gaps were weighed:

- straps every 1.62 um, 0.81 um either side of the pins' middle line, vias
  0.81 and 2.43 um from it on both rails (4.2 ohm local);
- VDD on the middle line and VSS 1.62 um either side, which gives VDD
  2.7 ohm and VSS 4.7 ohm, worse on VSS, the rail with less margin;
- 1.16 um straps every 2.16 um, which keep the M8 sheet at 1.49 ohm per
  square but put the vias 1.08 and 3.24 um from the middle (5.1 ohm).

The first was chosen. Its cost at ``u_slice1`` is 1.1 mV more in M5,
0.4 mV more in M8 and 0.2 mV more in the vias (drop_split_a), 1.8 mV in
all, and the in-flight macros, whose M5 straps now meet a third fewer M8
straps, became the worst VSS point.

Cost
~~~~

The grid's layers M8 and M9 carry no signal. Below them the grid adds a
stacked via at each new crossing of M8 with an M5 strap of the spine, a
slice or an in-flight macro, twice as many as before, and the band straps
add eight M5 straps at the band ends of the fabric pin groups, where no pin
is. Each stacked via holds an M6 pad and an M7 pad of 0.58 um over one M5
track, so the M6 tracks under an M8 strap can no longer run across the
spine or a slice. M6 tracks under M8 rose from 29% to 54% of the layer in
release 1.1, and are 36% from release 1.4 on. Over each slice there were
4,914 stacked vias in releases 1.1 to 1.3 (63 pins a rail, 39 vias a pin),
and there are 3,276 from release 1.4 on. The cost was judged by global route overflow,
the spine's congestion and the top's placed and routed timing before and
after (run top_grid_1, ``runs/top_grid_bumps.rst``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - This grid (top_grid_1)
   * - global route resources on M6 and M7 (tracks)
     - 2,016,032 and 2,128,260
     - 1,883,071 and 2,090,282
   * - their use after global routing
     - 3.42% and 5.34%
     - 3.35% and 5.22%
   * - overflow of the first routes, and after the router's iterations
     - 3,375 tracks on 1,695 edges, then 0
     - 3,889 tracks on 1,801 edges, then 0
   * - tightest area after global routing
     - 113% at (214.3, 8.0), 0.2% of the die over 100%
     - 106% at (192.7, 52.4), 0.1% of the die over 100%
   * - congested gcells after global routing and after repair
     - 0 and 0
     - 0 and 0
   * - placed setup and hold at the slow corner (ideal clock)
     - +82.8 and +2.7 ps
     - +81.7 and +2.5 ps
   * - setup at the slow corner and hold at the fast one, global routes
     - +20.9 and +10.5 ps
     - +9.3 and +10.1 ps
   * - the same after extraction
     - +29.8 and +10.2 ps
     - +52.6 and +9.6 ps
   * - router violations
     - 0
     - 0

The new vias take 6.6% of M6 and 1.8% of M7 from global routing, and the
top uses less than 6% of either. The spine's tightest area is a 2.3 um
square beside ``u_inflight3`` at 106% of what detailed routing can fill,
where 1.0 had one at 113% near the client pins, and detailed routing ends
clean. Timing moves within the spread that any new placement brings.

In releases 1.1 to 1.3 the M8 straps stood 0.5 um apart, and the deck's
M8.S.8 marked every pair. From release 1.4 they stand 1.04 um apart. The
wider M8 pitch returns tracks to global routing (M6 1,981,967 and M7
2,115,396, against 1,883,071 and 2,090,282), the first routes overflow
3,915 tracks on 1,818 edges and then none, the tightest area is 107% at
(192.7, 51.3), and detailed routing ends with no violation (top_grid_a).


.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Layer
     - Width, pitch
     - Extent
     - Joined to
   * - M1, M2
     - 0.018 um rails, 0.54 um
     - spine and band rows
     - each other, and M5
   * - M5
     - 0.12 um straps, 5.4 um
     - spine only
     - M8 (stacked vias)
   * - M5 over macros
     - 0.12 um straps, 2.16 um
     - each in-flight macro
     - its M4 supply bars, and M8
   * - M5 at the bands
     - 0.12 um straps, pairs at both ends and beside the pins
     - each band, cut back by the slices
     - band rails, and M8
   * - M8
     - 0.58 um straps every 1.62 um, VSS and VDD in turn, 1.04 um apart,
       3.24 um a rail, 0.81 um either side of the slices' pin middle lines
     - whole die
     - slice M5 pins, spine M5, M9
   * - M9
     - 3.8 um straps, 5 um apart, 10 um a rail, aligned to the bumps
     - whole die
     - supply pins of the top, fed at the bumps

The stacked vias from M5 to M8 use a cut pitch of 0.078 um, because the V6
cuts need 45 nm apart and the default arrays stand 34 nm apart, and seven
rows of cuts, so that V6 and V7 stand in line, which V7.M7.EN.1 requires.
A stacked via takes the height of the M8 strap in its M6 and M7 pads, and
neither layer may be wider than 640 nm across its direction (M6.W.2,
M7.W.2), which 0.58 um straps respect. The vias from M8 to M9 use a cut
pitch of 0.114 um. M5 straps stay out of the channel, so that the fabric
wires cross it on M5 unhindered, except for the band straps beside the
fabric pins. The spine's M5 straps stop at the ends of the spine rows,
clear of the client pins on the south edge.

The kit gives M8 and M9 no resistance, so every stage sets 8.4e-3 and
8.9e-3 kohm per um for them, the figures of the extraction rules for a wire
of 40 nm. These values serve the parasitic estimates of the flow only.

Scan and placement
------------------

Every DFFHQN of the top becomes the SDFH of the same drive and threshold
after the grid, with ``SE`` on ``scan_en``. After global placement the
flops are stitched by location into the top's four chains, ``scan_in[16]``
to ``scan_in[19]`` and ``scan_out[16]`` to ``scan_out[19]``: they are taken
in a serpentine over horizontal bands of 4.32 um and cut into four equal
chains, so chain 16 holds the south end of the spine and chain 19 the north
end.

Global placement is timing-driven at a target density of 0.62. Repair then
fixes slew and capacitance, builds the buffer tree of ``scan_en`` and
repairs setup. Paths through the slices' pass-through pins (fabric and
scan) can meet only within the slice's budget, so repair closes the other
ends rather than stopping at the worst one.

Clock tree
----------

The clock enters on M5 at the middle of the south edge, and the tree builder
puts its root buffer at the middle of the spine. From there one branch feeds
the four slice clock pins and the other the top's registers. The tree is
balanced against the insertion delay of the slices' timing views, about
250 ps at SS from a slice's pin to the mean of its registers, so the top's
registers cannot be clocked much before the slices' pin arrival plus that
delay. The four fanout-1 buffers at the head of the register branch
(``clkbuf_1_0_0_clk`` to ``clkbuf_4_0_0_clk``) are that wait: they add
about 65 ps at FF between the root and the first fork. The top's registers
then stand about 400 ps from ``clk`` at SS and 235 ps at FF.

The port budgets count from the mean arrival of the registers. An input's
minimum delay of 0 therefore launches at the early arrival of the reference
register, while the port register captures at its own late arrival. The
timer credits no common path between the two, so the full spread of the
early and late derates, 10% of the insertion delay, counts against the
port's hold: about 24 ps at FF. Uncertainty adds 8 ps and the flop's hold
time 3 to 6 ps. A client request bit has 23 to 45 ps of path from the pin
to each of the four FIFO entries of its port (port buffer, wire and the
entry's reset gate), so most bits miss hold by up to 25 ps before repair,
and the repair's 10 ps margin comes on top. This budget is measured bit by
bit in ``runs/top_hold_buffers.rst``.

The client port registers spread over about 20 ps at FF, so the pull
below gains less at the latest of them than at their mean. On the routed
top the latest port register is 5 ps after the mean at FF. The budget is
therefore met at that register by the delay cell of the next step, and the
few bits that still fall under the repair's margin there keep one hold
buffer each.

The tree is built for these sinks in four steps, all in the CTS stage:

- Client port registers. The four clock gates of each client port's request
  FIFO get a BUFx12f of their own, fed from the net one stage above their
  leaf buffer's input, so the port registers are clocked one buffer stage
  early: 15 ps ahead of the mean at SS and 10 ps at FF on the routed top,
  and at most 20 ps at SS. A pull measured at
  FF grows at SS, so it is sized at SS against the window of 55.6 ps (5% of
  the period) that the port registers must keep. A pull of two stages put
  them up to 47 ps ahead of the top's mean at SS and about 54 ps ahead of
  the flat mean, too near the window, so one stage is used.
- Client input buffers. The port buffer of every client input is the kit's
  HB4xp67 delay cell in place of a buffer. One cell per bit delays all four
  entries by about 24 ps at FF, and the client inputs keep about 100 ps of
  setup at SS.
- Memories. Each in-flight memory's clock buffer is fed from the net two
  stages above its nearest leaf buffer's input, so the memory is clocked
  about two buffer stages ahead of the registers that write it: 48 ps at SS
  and 27 ps at FF on the routed top. A memory input needs 50 ps of hold, and
  the memory inputs keep 175 ps of setup at SS (an estimate, since the
  memory's views are typical only).
- Slices. After the tree, each slice clock pin is delayed by BUFx2 or BUFx4
  buffers, one at a time and each of the size that comes closest, until no
  buffer brings the mean of the slice's registers nearer the mean of the
  top's registers at SS. The slices may not be clocked later than that: the
  fabric inputs have a minimum delay of 0 and are held out of hold repair,
  and a run that balanced the slices 10 ps later failed hold on them. The
  balance is made at SS, and a slice's own tree is relatively slower at FF:
  on the routed top the slices' registers are 3 ps before the top's mean at
  SS and 5 ps after it at FF, against 13 and 8 ps before it in release 1.1.
  The fabric inputs then keep 8.1 ps of hold at FF in flat timing, the
  worst hold of the design.

Hold repair at CTS and at global route may use the kit's delay cells
HB1xp67 to HB4xp67 besides buffers. At FF an HB4xp67 gives 349 ps of delay
per um2 and 179 ps per nW of leakage, against 162 and 16 for a BUFx2, and
the delay of three BUFx2 in 47% of their area. Its pins are on M1 like
those of BUFx2, of the same width, with the output pin about 70% of
BUFx2's in area. Everywhere else the xp sizes stay barred.

Open items
----------

- The top's cell area sets the spine and so the die, which are wider than
  the estimate while the top RTL is above its planned size.
