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
     - die less 0.27 um on each side
     - 413.748 x 191.7 um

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
over the fabric pins of one slice, 6 um wider than the pins on either side,
and ends two rows short of the slice (24.4 x 3.5 um at present). The bands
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
- Rows keep 2 um from every macro and slice, except the band rows. Those
  end two rows (0.54 um) from their slice, inside the keep-out, because
  they hold the fabric ports' buffers, which must stand at the pins. In the
  routed top the bands cover y 0.27 to 3.78 um below the south slices,
  which start at 4.32 um, and 188.46 to 191.97 um above the north slices,
  which end at 187.92 um.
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
pad of 600 nm. Over ``u_slice3`` the routed top holds 2,457 of them (1,197
on VDD and 1,260 on VSS), so 2,457 M6 pads and 2,457 M7 pads. In top_route_9 the router found no congested gcell after
global routing and none after repair, on any layer, and detailed routing
ended without violations. The route log gives no overflow figure per
layer.

Power grid
----------

The top carries power on M8 and M9 over the whole die and reaches down to
its rails only in the spine. The slices' supply pins are their M5 straps,
which the M8 straps join from above. The M9 straps are the supply pins of
the top, where the bump sites feed it.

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
     - 0.12 um straps, one pair at each end
     - each band, cut back by the slices
     - band rails, and M8
   * - M8
     - 0.62 um straps, 4.32 um
     - whole die
     - slice M5 pins, spine M5, M9
   * - M9
     - 1.6 um straps, 10.8 um
     - whole die
     - supply pins of the top

The stacked vias from M5 to M8 use a cut pitch of 0.078 um, because the V6
cuts need 45 nm apart and the default arrays stand 34 nm apart. The vias
from M8 to M9 use a cut pitch of 0.114 um. M5 straps stay out of the
channel, so that the fabric wires cross it on M5 unhindered, except for the
band straps beside the fabric pins. The spine's M5 straps stop at the ends of
the spine rows, clear of the client pins on the south edge.

The kit gives M8 and M9 no resistance, so every stage sets 8.4e-3 and
8.9e-3 kohm per um for them, the figures of the extraction rules for a wire
of 40 nm. That is 8.4 and 8.9 ohm per um, or 0.34 and 0.36 ohm per square.
These values serve the parasitic estimates of the flow. The sign-off's IR
run sets its own sheet resistances, and takes 0.401 ohm per square for M8
and M9.

A stacked via from M5 to M8 takes the height of the M8 strap in its M6 and
M7 pads, and neither layer may be wider than 640 nm across its direction
(M6.W.2, M7.W.2). The M8 straps are therefore 0.62 um wide, which gives
eight cuts in each of V5, V6 and V7 and a 600 nm M6 pad. Their pitch of
4.32 um is a multiple of the slices' outline steps, and their offset keeps
them clear of the ends of the slices' M5 pins and of the spine straps that
the in-flight macros cut. Every stacked via is then whole, with V6 and V7 in
line, which V7.M7.EN.1 requires. A VDD and a VSS strap lie in each band.
With the 1.6 um straps of the first runs, the pads were 1.536 um tall and
the partial vias at strap ends put V7 cuts outside the M7 pad.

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

Open items
----------

- The top's cell area sets the spine and so the die, which are wider than
  the estimate while the top RTL is above its planned size.
