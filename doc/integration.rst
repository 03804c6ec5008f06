Coonoor-WQS integration notes
=============================

Coonoor-WQS reaches the chip as one hardened block, ``wqs_top``, which holds
four placed copies of the hardened slice, ``wqs_slice``. We hand over both
levels, so the chip team can place the top whole and still read the slice's
own views where the top's timing model hides them. The figures here come
from the layouts that were signed off, the slice of slice_signoff_6 and the
top of top_route_10 (top_signoff_7), and from their hand-off files (run
handoff_2), unless another run is named. Release 1.0 (commit 71bb584,
run release_1_0) rebuilt these layouts byte for byte and signed them off. In these layouts the scan chains
are stitched again by clock leaf after the clock tree, each slice's clock
pin is delayed at the top so that its registers are clocked with the top's,
and the slice's IR drop is fed at the via stacks that the top places over
it. The top's clock tree was built again for release 1.2 (commit 7914db9,
run release_1_2, which repeated top_signoff_10), and the sections Clock and
Port budgets give the figures of that top with their runs; the slice is
unchanged.

What is handed over
-------------------

``make handoff`` gathers the files of both levels from their build folders
into ``build/handoff/wqs_slice`` and ``build/handoff/wqs_top``, checks them,
and writes ``manifest.sha256`` with the hash of every file. Nothing is built
on the way, so a level whose layout, extraction or views are missing fails.
The level folders are variables (``SLICE_DIR``, ``TOP_DIR``, ``FLAT_DIR``),
so the same target can read a build kept elsewhere::

   make handoff THREADS=2 SLICE_DIR=/var/cache/coonoor-build/wqs_slice \
     TOP_DIR=/var/cache/coonoor-build/wqs_top FLAT_DIR=/var/cache/coonoor-build/flat

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``CELL.gds``
     - the routed layout; the top's has the slice's own layout merged into
       each instance
   * - ``CELL.lef``
     - the abstract; the slice's is the one the top was built on, and the
       top's is written from its routed database with every used layer
       blocked
   * - ``CELL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, one session a corner
   * - ``CELL.v``
     - the routed netlist
   * - ``CELL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed level
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - the constraints of each sign-off mode, written out whole
   * - ``CELL_clock_CORNER.txt``
     - clock arrival at the clock pins, one file a corner
   * - ``wqs_slice_budgets.csv``, ``_func.csv``, ``_shift.csv``
     - the slice's port budgets and the worst use of them in the placed
       contexts (slice only)
   * - ``manifest.sha256``
     - the hash of every file above, in the form that ``sha256sum -c``
       reads

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction under three names. The timing models are written
from each level's constraints in the layout flow's mode, which times the
functional paths and the scan chains at 1,111 ps with ``scan_en`` free, and
without ``set_driving_cell``, which would add the input driver's delay to
every arc. The per-mode SDC files are written from a session that read the
project's constraints behind the built clock tree, so each port budget names
the register it counts from (``-reference_pin``) and nothing else needs to
be sourced.

Before the manifest is written, the target checks that each Liberty file
carries the kit's operating point for its corner (SS 0.63 V and 100 C, TT
0.70 V and 25 C, FF 0.77 V and 0 C), that the three SPEF files are one
extraction, that each SDC has the mode's clock period and a reference
register on every port delay, that the functional SDC holds ``scan_en`` low
and that the shift SDC leaves it free, and, for the top, that its
abstract has the die's size and exactly the netlist's ports. It then runs
the same check on a copy whose slow model is the fast one, which must fail.
The top's sign-off already checks the slice's abstract and timing views
against its layout. In run release_1_5 all four level folders passed the
check, and the copy with the fast model in the slow model's place failed at
each level, as it must. A slice folder whose shift SDC held ``scan_en`` at
1, and one whose functional SDC left it free, each failed the check.

Pins
----

The top's pins are on M5 and M7, and its supply pins on M9. The counts are
those of the top's abstract (run handoff_2), which has the same pins as
before the restitch and the clock balance. The positions are derived in Top
floorplan, section "Pins".

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Pins
     - Count
     - Edge
     - Layer
     - Place
   * - client ports, first pins of each port's window
     - 608
     - south
     - M5
     - within the spine
   * - client ports, rest of each port's window
     - 832
     - south
     - M7
     - 140 um centred on the spine
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 43
     - south
     - M5
     - middle of the spine, ``clk`` at x = 206.94 um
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
   * - ``VDD``, ``VSS``
     - 2
     - whole die
     - M9
     - the top's M9 straps

Of the client ports, 608 request pins (valid and data bits 0 to 74 of each
port) take M5, and the rest of the request data, both credits and the
response take M7. Besides the M9 straps, the abstract marks the ends of
the top's M8 straps at the east and west edges of the die as supply pins
(88 for ``VDD`` and 90 for ``VSS``). The slice's pins, for a team that uses
its views alone, are on its spine side (east in the master) and its north
and south edges. The slice's abstract is the same file before and after the
ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 12

   * - Slice pins
     - Count
     - Edge (master)
     - Layer
   * - links, ``link_ready``
     - 192
     - east
     - M4
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - east
     - M4
   * - ``fabric_n_*``
     - 130
     - north
     - M5
   * - ``fabric_s_*``
     - 130
     - south
     - M5
   * - ``VDD``, ``VSS``
     - 2
     - M5 straps
     - M5

Clock
-----

``clk`` is the only clock, 900 MHz in functional mode and 100 MHz in scan
shift. It enters on M5 at the middle of the south edge, and one tree runs up
the spine to the top's registers, the four in-flight memories and the four
slice clock pins.

The slice's budgets count from the mean clock arrival at its registers, so
each slice clock pin is delayed by BUFx2 or BUFx4 buffers until the mean of
the slice's registers is as near the mean of the top's registers at SS as a
buffer can bring it. Two sinks are clocked early on purpose, and the chip
must keep them so:

- The client port registers (the request FIFO entries, behind their clock
  gates) are clocked a buffer stage before the other registers. The client
  inputs' minimum delay of 0 counts from the mean, and the port registers
  need that lead, with the delay cell that each client input's port buffer
  is, to meet hold at FF. They stay within 21 ps of the mean at SS, inside
  the 55.6 ps window.
- The in-flight memories are clocked about two buffer stages before the
  registers, because a memory input needs 50 ps of hold.

The chip's clock must therefore reach ``clk`` as one clock with the same
edge for every sink inside the block. Any skew that the chip adds between
the client mesh stops and ``clk`` comes out of the client inputs' hold
margin, which is 12.5 ps at the worst client input bit at FF before the
repair's cells on it.

The insertion delays below come from the routed top of release 1.2, with
one corner loaded a session (run top_hold_1, ``make hold-budget-top``). The
clock starts with an ideal edge at ``clk`` and the port's driving cell,
arrivals are midway between early and late, and the derates are included.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks, arrival from ``clk`` (ps)
     - SS
     - TT
     - FF
   * - top registers (9,147), mean
     - 385.8
     - 282.8
     - 224.3
   * - client port registers (3,016), mean and range
     - 371.2 (365.8 to 390.1)
     - 270.9 (266.0 to 287.7)
     - 214.2 (209.5 to 229.3)
   * - response FIFO registers (3,232), mean and range
     - 395.9 (381.9 to 410.2)
     - 291.1 (280.5 to 301.6)
     - 231.4 (222.2 to 240.7)
   * - other top registers (2,899), mean and range
     - 389.7 (377.5 to 409.2)
     - 286.1 (277.9 to 296.8)
     - 226.9 (220.0 to 232.9)
   * - clock gates (80), mean
     - 334.5
     - 245.3
     - 194.5
   * - in-flight memories (8 clock pins), mean
     - 337.7
     - 248.8
     - 197.7
   * - slice clock pins, mean
     - 132.4
     - 97.2
     - 76.8
   * - inside a slice, its registers (4,961) from its pin, mean
     - 250.5
     - 188.0
     - 152.4

The slices' registers thus lie 2.9 ps before the top's mean at SS and
4.9 ps after it at FF. Release 1.1 had them 13.2 ps and 8.4 ps before it,
its client port registers 1.8 and 0.6 ps after it, and its memories 16.6
and 10.3 ps after it (run top_hold_0, the same script on the routed top of
1.1).

In flat timing with sign-off's constraints (run flat_timing_11) the port
registers of every scope lie within 34.6 ps of the register nearest the
scope's mean at SS (40.2 ps at the top's own ports), against a limit of
55.6 ps (5% of the period), and ``make flat-timing`` fails on any port
register over it.

Reset
-----

``rst_n`` is synchronous and active low, and it must be held low for at
least 16 cycles of ``clk``. The top registers it twice, and each slice takes
it from a register of its own, so the slices enter and leave reset one
cycle after the top's logic. During reset every flop except the fabric
feedthrough takes its reset value and every clock gate is enabled. The
memories are not reset. After reset each slice runs a 128-cycle
initialization and then raises ``link_ready``, and only when all four have
raised it does the top return 4 request credits to each client port, one a
cycle. A request presented before that is ignored, since its port holds no
credit. The fabric feedthrough registers have no reset and keep passing
beats through a reset of the block. The derivation of the 16 cycles is in
Coonoor-WQS specification, section "Reset".

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top carries it on M8 and
M9 over the whole die and is fed from the chip's bumps on its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - Layer
     - Width, pitch
     - Extent
     - Joined to
   * - M9
     - 3.8 um straps, 1.2 um apart, 10 um a rail, VDD straps 5 um either
       side of each VDD bump column and VSS likewise
     - whole die
     - the chip's bumps (supply pins of the top)
   * - M8
     - 0.58 um straps, 1.04 um apart, VSS and VDD in turn every 1.62 um,
       0.81 um either side of the slices' pin middle lines
     - whole die
     - the slices' M5 pins, the spine's M5, the in-flight macros' M5, M9
   * - slice M5
     - 0.12 um straps, 2.7 um a rail
     - each slice
     - M8 of the top, at 26 stacked vias a pin

The grid is designed for this bump map, which the chip must keep for the
figures below to hold:

- bump sites on a 25 um grid centred on the die, 16 columns and 8 rows, the
  first column at x = 19.644 um and the first row at y = 8.62 um;
- VDD on the sites whose column and row are both even, VSS on those whose
  column and row are both odd, 32 bumps a rail at 50 um;
- pads of 16 um, each covering the two M9 straps of its net that lie 5 um
  either side of its centre.

A chip grid that joins the M9 straps elsewhere, or bumps that are fewer or
smaller, changes the drop. From release 1.4 the M8 straps stand 1.04 um
apart, so the kit's deck finds no marker of M8.S.8, which asks 1 um beside
any M8 edge of 1 um or more (``runs/top_grid_m8.rst``). In releases 1.1 to
1.3 they stood 0.5 um apart and the deck marked all 177 pairs. Fed along
the whole length of every M9 strap instead, the top's drop is lower (the
straps row below), which no package gives, so that row serves only for
comparison.

Static IR drop is limited to 3% per rail, of which the top takes 2% and
each slice 1%. Each slice is fed at the stacked vias that the top places
over its M5 pins (1,638 a rail), so the drop along M5 between two vias is
counted. The figures are estimates, since each memory counts as the power
of its typical view plus 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Level
     - VDD
     - VSS
     - Feed
     - Run
   * - top
     - 1.47%
     - 1.62%
     - bumps
     - top_signoff_11
   * - slice
     - 0.54%
     - 0.47%
     - stacked vias
     - slice_ir_a
   * - both levels added
     - 2.01%
     - 2.08%
     -
     - make targets
   * - top after the ECO
     - 1.48%
     - 1.62%
     - bumps
     - release_1_4
   * - ECO slice
     - 0.54%
     - 0.47%
     - stacked vias
     - slice_eco_ir_a
   * - both levels added after the ECO
     - 2.02%
     - 2.09%
     -
     - release_1_4 (make targets-eco)
   * - top in release 1.3, at the bumps
     - 1.22%
     - 1.31%
     - bumps
     - top_signoff_10
   * - slice in release 1.3
     - 0.52%
     - 0.44%
     - stacked vias
     - slice_ir_2
   * - top, every M9 strap fed
     - 0.86%
     - 0.91%
     - straps
     - top_straps_3
   * - top in release 1.3, every M9 strap fed
     - 0.90%
     - 0.81%
     - straps
     - top_straps_2
   * - top in release 1.0, at the bumps
     - 3.05%
     - 3.11%
     - bumps
     - top_ir_bumps_50
   * - top in release 1.0, every M9 strap fed
     - 1.68%
     - 1.26%
     - straps
     - top_signoff_7

The top's worst spots are the middle lines of the slices at the ends of
each rail's bump array, the in-flight macros and the spine cells beside
them. The slice's are clock buffers below its north edge.

Power at the workload is 292.6 mW for the whole block (top_signoff_11)
and 61.35 mW for one slice (slice_signoff_6), at the typical corner. At SS,
0.63 V, the block draws 287.8 mW, or 457 mA a rail (top_power_ss_2,
slice_power_ss).

Port budgets
------------

Every budget is the delay outside the level, counted from the mean clock
arrival at that level's registers. At the top, the client, reset and scan
ports have 500 ps outside and the fabric ports 555 ps in functional mode;
in shift mode every port has 500 ps. The mesh stops must therefore
present the client inputs within 500 ps of the top's mean clock arrival
and take the outputs with the same margin.

Each slice has budgets of its own, derived in Slice outline and budgets,
section "Port budgets". Measured at SS in the four placed contexts, every
group closes in both modes (run flat_timing_11, release 1.4's layouts). The
hand-off file ``wqs_slice_budgets.csv`` gives each group's budgets and worst
use in both modes, and ``_func.csv`` and ``_shift.csv`` give one mode each.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 22 10 10

   * - Slice ports
     - Direction
     - Budget, func (ps)
     - Used, func, worst (ps)
     - Budget, shift (ps)
     - Used, shift (ps)
   * - ``link_req_*``
     - input
     - 500
     - 194.9 (``u_slice2``)
     - 1,000
     - 194.9
   * - ``link_rsp_*``, ``link_ready``
     - output
     - 500
     - 295.0 (``u_slice2``)
     - 1,000
     - 295.0
   * - ``rst_n``
     - input
     - 500
     - 114.2 (``u_slice1``)
     - 1,000
     - 114.2
   * - ``fabric_n_*``, ``fabric_s_credit``
     - input
     - 620
     - 583.6 (``u_slice0``)
     - 1,000
     - 528.6
   * - ``fabric_s_*``, ``fabric_n_credit``
     - output
     - 620
     - 603.0 (``u_slice2``)
     - 1,000
     - 548.0
   * - ``scan_in*``
     - input
     - 750
     - 626.1 (``u_slice0``)
     - 1,000
     - 626.1
   * - ``scan_out*``
     - output
     - 750
     - 710.0 (``u_slice1``)
     - 1,000
     - 710.0
   * - ``scan_en``
     - input
     - 500
     - no path, held low
     - 1,000
     - 586.4 (``u_slice1``)

The fabric groups have the least margin in functional mode, 36.4 ps on the
inputs and 17.0 ps on the outputs. They move with any offset between the
mean clock of the slices and that of the top, so a top whose tree is built
again must be balanced again as described under Clock.

``scan_en`` is held low in functional mode and timed in shift mode, from the
top's port through its buffers to every scan flop and clock gate of the
slices. It reaches the slices' pins up to 586.4 ps after the top's mean
clock arrival, against its 1,000 ps, and its hold at FF is +17.7 ps at
worst across both levels (flat_timing_11).

Late change
-----------

The late change (the release-order check in ``slice_flow``) is taken as an
ECO on the frozen routed slice, and the top gets no change of its own, as
Coonoor-WQS specification, section "Late change", explains. The frozen RTL,
scripts and documents stay as they are, and the patches in ``eco/`` are
applied to a copy of them in the build folder. The ECO's make include
provides the targets below.

- ``make eco-slice`` synthesizes the patched RTL, finds the register inputs
  whose function changed, proves the cells that rebuild them against the new
  netlist with the equivalence check, and places and routes that patch on
  the frozen slice's routed database into ``build/wqs_slice_eco``. The file
  names are those of the frozen slice.
- ``make eco-moved`` fails when more than 3% of the cells outside the
  change's cone have moved, and checks that it fails on a copy with those
  cells shifted by one site.
- ``make eco-rerouted`` compares the frozen and the ECO slice's DEF net by
  net, segments and vias, lists every untouched signal net whose wire
  changed (``checks/rerouted_nets.txt`` in the ECO folder), fails when they
  are more than 3% of the untouched nets, and checks that it fails on a copy
  in which 5% of them are moved by one track. The touched nets are those
  whose pins the patch changed, those of the new cells and those removed
  with the old cones (``eco_nets.txt``).
- ``make eco-top`` copies the frozen top's database, DEF, netlist and SPEF
  into ``build/wqs_top_eco`` and assembles its GDS again with the ECO slice's
  GDS in each instance.
- ``make flat-timing-eco`` runs the flat timing sessions on the ECO slice in
  the frozen top into ``build/flat_eco``, and judges them as ``make
  flat-timing`` does.
- ``make targets-eco`` runs the targets that the sign-off command does not
  measure (utilization, channels, Vt mix, the sum of both levels' drops and
  the bench figures) on the ECO slice in the frozen top.
- ``make signoff-slice-eco`` and then ``make signoff-top-eco`` sign off the
  two levels. The top's run reads the slice's verdict, so the slice goes
  first.
- ``make handoff-eco`` gathers both levels into
  ``build/handoff/wqs_slice_eco`` and ``build/handoff/wqs_top_eco`` by the
  same rules and checks as above. The folders are set with
  ``SLICE_ECO_DIR``, ``TOP_ECO_DIR`` and ``FLAT_ECO_DIR``.

Both ECO levels are signed off. The figures below come from the working
build of commit d2b3286 and from release 1.5, which rebuilt the same
layouts (``runs/scan_enable_timing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 44 20 20 16

   * - Figure
     - Frozen
     - After the ECO
     - Run
   * - slice sign-off
     - PASS
     - PASS
     - release_1_5
   * - top sign-off, on the slice's views
     - PASS
     - PASS
     - release_1_5
   * - slice setup at SS, hold at FF
     - +84.5 ps, +8.7 ps
     - +21.9 ps, +9.3 ps
     - slice_eco_signoff_s22
   * - flat setup at SS, hold at FF
     - +31.0 ps, +9.4 ps
     - +9.5 ps, +9.4 ps
     - flat_timing_11, flat_eco_6
   * - flat paths from ``scan_en`` in shift, setup at SS, hold at FF
     - +8,935.5 ps, +17.7 ps
     - +8,933.7 ps, +17.7 ps
     - flat_timing_11, flat_eco_6
   * - worst use of the slice's fabric budgets, in and out
     - 583.6, 603.0 of 620 ps
     - 581.2, 603.0 of 620 ps
     - flat_timing_11, flat_eco_6
   * - slice's mean register clock, SS and FF
     - 250.5 ps, 152.4 ps
     - 251.7 ps, 153.1 ps
     - slice views
   * - slice routed cells, cell area
     - 29,817, 4,169.8 um2
     - 30,672, 4,242.2 um2
     - slice_eco_signoff_s22
   * - slice static drop, VDD and VSS
     - 0.54%, 0.47%
     - 0.54%, 0.47%
     - slice_eco_signoff_s22
   * - power of the whole design (estimate)
     - 292.6 mW
     - 294.2 mW
     - release_1_5
   * - cells moved outside the change's cone
     - -
     - 0 of 32,419 (0.00%)
     - ``make eco-moved``

The ECO stage repairs the routed slice on its own extraction, which reads
the slice's setup about 12 ps lower than sign-off does.

The ECO changes only the metal of the nets that it touches: the nets of
the new cells, the frozen nets whose pins it changes, which keep the parts
of their wires that their new routes still use, and the nets that its
timing repair changes. Every other signal net keeps its frozen wire unless
the router had to move it to make room, and ``make eco-rerouted`` lists
each such net. The supply grid, the clock tree's cells, the pins and the
outline are those of the frozen slice, and no cell outside the cone moves.
The router moves 965 of the 28,361 untouched signal nets (3.40%, run
eco_flow_3), against a target of 3%, and the miss is an open item. The
stage runs in the layout flow's mode, as the slice's route stage did, so
its repair also times ``scan_en``. An untouched net on a path that misses
setup after the first route, and whose wire the router lengthened, is
routed again from its guide: the banks' address ``net564`` came back from
the first route at 383 um against its frozen 213 um, which made setup miss
by 52.6 ps, and at 154 um once routed again. An untouched net that the
router lengthened past the slew limit is freed for the repair, which
buffers it, and the lists count it with the touched nets. The layout of
eco_flow_3 had none. The untouched nets that the router moves stay near their frozen routes, but their parasitics change, so the chip
team should take the ECO slice's SPEF and GDS whole, and can use the list
to see where they differ. The top's routed DEF, netlist and SPEF are not
changed, and its sign-off on the ECO slice's views found no reason for a
top-level ECO.

In run release_1_5, ``make handoff handoff-eco`` built all four folders
from the release's layouts, and each passed the hand-off check. In the
top's folder only the GDS and the three timing models differ from the
frozen top's. In the slice's folder every file differs except the abstract
and ``wqs_slice_budgets.csv``, which is the committed budgets file, while
its ``_func.csv`` and ``_shift.csv`` come from the ECO's own flat timing.
Comparing the two manifests shows which files the change touched.

Estimates and limits
--------------------

- The memories have a typical Liberty view only. Their arcs carry a 10%
  derate at every corner, and each SRAM is taken as 3 mW at full access
  rate, so timing near the memories, power and IR drop are estimates.
- The drc check ran the kit's deck on 168 of the top's 840 windows and on
  36 of the slice's 162 (release_1_2). The other windows were not checked.
- The memories are black boxes in both GDS files, drawn by their LEF pins.
  The chip team must merge their layouts.
- The kit has one set of extraction rules, so the SPEF of every corner is
  the same extraction. Corner differences in the timing models come from
  the cells alone.
- Clean builds of both levels repeated byte for byte at every stage at a
  fixed thread count (Rebuilding the top from a clean checkout, section
  "Builds"). The hand-off folders that the clean checkout of release 1.2
  built (handoff_8) have the same manifests as those of the working build
  (handoff_7).
