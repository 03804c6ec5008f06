Coonoor-WQS integration notes
=============================

Coonoor-WQS reaches the chip as one hardened block, ``wqs_top``, which holds
four placed copies of the hardened slice, ``wqs_slice``. We hand over both
levels, so the chip team can place the top whole and still read the slice's
own views where the top's timing model hides them. The figures here come
from the layouts that were signed off, slice_route_5 (slice_signoff_4) and
top_route_9 (top_signoff_5), unless another run is named.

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
extraction, that each SDC has the mode's clock period and ``scan_en`` value
and a reference register on every port delay, and, for the top, that its
abstract has the die's size and exactly the netlist's ports. It then runs
the same check on a copy whose slow model is the fast one, which must fail.
The top's sign-off already checks the slice's abstract and timing views
against its layout.

Pins
----

The top's pins are on M5 and M7, and its supply pins on M9. The counts are
those of the top's abstract (run handoff_1), and the positions are derived
in Top floorplan, section "Pins".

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
     - middle of the spine, ``clk`` at x = 211.26 um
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
response take M7. The slice's pins, for a team that uses its views alone,
are on its spine side (east in the master) and its north and south edges.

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
slice clock pins, balanced against each slice's insertion delay.

We measured the insertion delay on the routed top with one corner loaded a
session (run handoff_1, the clock reports of ``make handoff``). The clock
starts with an ideal edge at ``clk``, as in the timing models, and the
derates are included. The chip's own driver and slew at the pin come on
top. With ``set_driving_cell`` on ``clk``, as at sign-off, the top's mean at
SS is 388.8 ps (run flat_timing_2).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks, arrival from ``clk`` (ps)
     - SS
     - TT
     - FF
   * - top registers (9,151), mean
     - 370.7
     - 284.2
     - 235.7
   * - top registers, earliest to latest
     - 339.9 to 419.4
     - 261.2 to 319.7
     - 215.3 to 263.6
   * - in-flight memories (8), mean
     - 389.8
     - 297.4
     - 245.4
   * - slice clock pins, mean of each
     - 74.4 to 78.5
     - 58.8 to 62.2
     - 50.3 to 53.6
   * - inside a slice, its registers (4,961) from its pin, mean
     - 266.4
     - 202.7
     - 165.9

In the flat timing of both levels the slices' registers are clocked 18.9 to
25.0 ps before the top's mean at SS, and every scope of port registers is
within 55.6 ps, 5% of the period (run flat_timing_2).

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
M9 over the whole die, and the chip's grid joins the top's M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Width, pitch
     - Extent
     - Joined to
   * - M9
     - 1.6 um straps, 10.8 um
     - whole die
     - the chip's grid and bumps (supply pins of the top)
   * - M8
     - 0.62 um straps, 4.32 um
     - whole die
     - the slices' M5 pins, the spine's M5, M9
   * - slice M5
     - 0.12 um straps
     - each slice
     - M8 of the top

Static IR drop is limited to 3% per rail, of which the top takes 2% and
each slice 1%. No bump map was given to the IR analysis, so it fed each
net over the whole length of every M9 strap of the top, and the slice over
its M5 pins. A chip grid that feeds the top at discrete bumps will see more
drop than the figures below, so the bump pitch over the block must be
checked against the 2% share.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Top
     - Slice
     - Run
   * - VDD
     - 1.53%
     - 0.48%
     - top_signoff_5, slice_signoff_4
   * - VDD, both levels added
     - 2.02%
     -
     - top_signoff_5
   * - VSS, both levels added
     - 1.69%
     -
     - top_signoff_5

Power at the workload is 293.8 mW for the whole block (top_signoff_5) and
61.3 mW for one slice (slice_signoff_4).

Port budgets
------------

Every budget is the delay outside the level, counted from the mean clock
arrival at that level's registers. At the top, the client, reset and scan
ports have 500 ps outside and the fabric ports 555 ps in functional mode;
in shift mode every port has 500 ps. The mesh stops must therefore
present the client inputs within 500 ps of the top's mean clock arrival
and take the outputs with the same margin.

Each slice has budgets of its own, derived in Slice outline and budgets,
section "Port budgets". Measured in the four placed contexts, every group
closes in both modes (run flat_timing_2, file ``wqs_slice_budgets.csv``).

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
     - 194.1 (``u_slice2``)
     - 1,000
     - 194.1
   * - ``link_rsp_*``, ``link_ready``
     - output
     - 500
     - 280.8 (``u_slice3``)
     - 1,000
     - 280.8
   * - ``rst_n``
     - input
     - 500
     - 115.1 (``u_slice2``)
     - 1,000
     - 115.1
   * - ``fabric_n_*``, ``fabric_s_credit``
     - input
     - 620
     - 605.9 (``u_slice0``)
     - 1,000
     - 550.9
   * - ``fabric_s_*``, ``fabric_n_credit``
     - output
     - 620
     - 576.6 (``u_slice3``)
     - 1,000
     - 521.6
   * - ``scan_in*``
     - input
     - 750
     - 652.4 (``u_slice1``)
     - 1,000
     - 652.4
   * - ``scan_out*``
     - output
     - 750
     - 672.2 (``u_slice0``)
     - 1,000
     - 672.2

``scan_en`` is held in both modes and has no path to measure.

Late change
-----------

The late change (the release-order check in ``slice_flow``) will be taken
as an ECO on the slice, and the top is expected to need no change of its
own, as Coonoor-WQS specification, section "Late change", explains. Its
figures will be added here once it is done. The make targets below come
with the ECO's own make include, and the procedure is the following:

- ``make eco-slice`` will build the changed slice into ``build/wqs_slice_eco``,
  with the same file names as the frozen slice and its views.
- ``make eco-top`` will place the frozen top on the changed slice's views into
  ``build/wqs_top_eco``.
- ``make signoff-slice-eco`` and ``make signoff-top-eco`` will sign off the two
  levels.
- Flat timing of the changed levels must show every slice budget closed
  again, with its per-mode files in ``build/flat_eco``.
- ``make handoff-eco`` then gathers both levels into
  ``build/handoff/wqs_slice_eco`` and ``build/handoff/wqs_top_eco`` by the
  same rules and checks as above. The folders are set with
  ``SLICE_ECO_DIR``, ``TOP_ECO_DIR`` and ``FLAT_ECO_DIR``.

Comparing the two manifests shows which files the change touched.

Estimates and limits
--------------------

- The memories have a typical Liberty view only. Their arcs carry a 10%
  derate at every corner, and each SRAM is taken as 3 mW at full access
  rate, so timing near the memories, power and IR drop are estimates.
- The drc check of the top ran the kit's deck on 168 of the 840 windows
  that it drew (top_signoff_5). The other windows were not checked.
- The memories are black boxes in both GDS files, drawn by their LEF pins.
  The chip team must merge their layouts.
- The kit has one set of extraction rules, so the SPEF of every corner is
  the same extraction. Corner differences in the timing models come from
  the cells alone.
- The hand-off set is built from the staged layouts. A whole rebuild from a
  clean checkout gave a top that differs from global placement on (setup
  +49.2 ps against +41.5 ps, run make_signoff_1), so a rebuilt top will not
  match these hashes.
