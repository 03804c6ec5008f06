Top static drop fed at bump sites
=================================

The top's grid was fed from a bump array over the die instead of along
every M9 strap. At a rail pitch of 50 um the drop is 3.05% on VDD and 3.11%
on VSS with the 1.6 um M9 straps. With the straps widened to 4 um it falls
to 2.23% and 2.20%, which is still above the top's share of 2%. Neither the
wider straps nor the sources are in the layout or the sign-off configuration
yet. Added to the slice's own 0.66%, the rails reach 2.89% and 2.86% against
the 3% limit.

Bump map
--------

``flow/top/bump_sources.py`` reads the die and the M9 stripes of each supply
net from the routed DEF and writes the feed points into the ``[power]``
table of a sign-off configuration. The map is a staggered array:

- Sites lie on a 25 um grid, centred on the die, with every 16 um pad
  inside the die (16 columns and 8 rows).
- Rows alternate between the rails. VDD takes the sites whose column and
  row are both even, VSS those whose column and row are both odd, so each
  rail is a square array at 50 um and every inner bump has its four
  nearest neighbours on the other rail, 35.4 um away.
- That gives 32 bumps on each rail. An M9 strap is fed only where its whole
  width lies under a pad of its own net, at four points 4 um apart across
  the pad, so that every M8 crossing under the pad is within 2 um of a
  point. With the straps at 10.8 um per net, every pad covers one or two of
  them, and no bump was left without a strap.

50 um per rail was chosen because it is the pitch at which the sign-off
command's closing notes report bump-fed grids on ASAP7 (sections "Power" and
"asap7, at 20,000 cells and more"), and because a nearest pitch of 35 to
40 um is what a fine-pitch flip-chip or micro-bump array over a block of
this size gives. The pad of 16 um is the one those notes use. Note that
the present die draws 294 mW on 0.080 mm2, about 3.7 W/mm2, which is more
than twice the 1.6 W/mm2 of the notes.

Runs
----

The first runs used the layout of the main build as rebuilt on 2026-12-23,
with ``signoff run --only power,ir`` on a scratch copy of
``signoff/wqs_top.toml`` whose sources the generator wrote, for example::

   python3 flow/top/bump_sources.py build/wqs_top/6_final.def --config scratch.toml
   signoff run scratch.toml --only power,ir --out build/ir_bumps_50 -j 4

For top_ir_m9_4um the M9 stripe in ``flow/top/grid.tcl`` was changed to
``-width 4.0 -spacing 1.4`` at the same 10.8 um pitch and offset, and the
top was rebuilt from the grid stage to extraction and GDS on the final slice
of the main build. The sources were written into ``signoff/wqs_top.toml``
itself and the run was
``signoff run signoff/wqs_top.toml --only power,ir,grid,routing -j 4``. Both
changes were reverted after the run. top_ir_m9_4um_40 ran
``--only power,ir`` on a scratch copy with ``--pitch 40`` on the same
layout. The grid and routing checks passed (7 of 7 and 6 of 6 items), and
the router reported no violation. After extraction, mode func had a setup
slack of +51.3 ps and a hold slack of +29.3 ps at the slow corner, and a
hold slack of +10.0 ps at the fast corner, against +51.9, +29.3 and +9.9 ps
in the main build.

Power was 294.3 mW in each run, with each slice at the 61.35 mW of its own
run.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Run
     - Feed
     - VDD
     - VSS
   * - top_signoff_5 (previous build)
     - every M9 strap, over its length
     - 1.53%
     - 1.24%
   * - top_ir_straps
     - every M9 strap, over its length
     - 1.68%
     - 1.26%
   * - top_ir_bumps_50
     - 32 bumps a rail, 50 um
     - 3.05%
     - 3.11%
   * - top_ir_bumps_35
     - 35 um a rail (72 VDD and 55 VSS bumps)
     - 2.25%
     - 2.38%
   * - top_ir_m9_4um
     - 32 bumps a rail, 50 um, M9 straps 4 um
     - 2.23%
     - 2.20%
   * - top_ir_m9_4um_40
     - 40 um a rail (50 VDD and 40 VSS bumps), M9 straps 4 um
     - 2.15%
     - 1.96%

The worst spots of top_ir_bumps_50 and top_ir_m9_4um, from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``:

.. code-block:: text

   1.6 um M9
   drop/VDD: 3.0533 % (at most 2), 21.4 mV at u_slice1 (324.288, 144.72)
   drop/VSS: 3.1123 % (at most 2), 21.8 mV at u_inflight3.u_macro (211.108, 54.96)

   4 um M9
   drop/VDD: 2.2251 % (at most 2), 15.6 mV at output4207 (400.815, 0.54)
   drop/VSS: 2.2004 % (at most 2), 15.4 mV at output4345 (12.501, 0.81)

The table gives the worst drop of each load in the three feeds. The straps
column is top_ir_straps, fed along every 1.6 um M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 14 14 12

   * - Load
     - Position (um)
     - Straps
     - Bumps, 1.6 um M9
     - Bumps, 4 um M9
     - Nearest bump
   * - ``u_slice1``, VDD
     - 324.3, 144.7
     - 1.18%
     - 3.05%
     - 1.87%
     - 14.7 um
   * - ``u_slice0``, VDD
     - 89.6, 144.7
     - 1.18%
     - 2.90%
     - 1.87%
     - 24.3 um
   * - south-east band row, VDD
     - 401.0, 0.5
     - 1.68%
     - 2.66%
     - 2.23%
     - 32.4 um
   * - ``u_inflight0.u_macro``, VDD
     - 202.5, 152.2
     - 0.89%
     - 2.32%
     - 2.21%
     - 18.4 um
   * - ``u_inflight3.u_macro``, VSS
     - 211.1, 55.0
     - 1.15%
     - 3.11%
     - 2.16%
     - 27.0 um
   * - ``u_slice2``, VSS
     - 89.4, 47.5
     - 1.19%
     - 2.79%
     - 1.99%
     - 14.9 um
   * - south-west band row, VSS
     - 12.7, 0.8
     - 1.26%
     - 2.57%
     - 2.20%
     - 45.8 um

The analysis gives each slice as one load at its centre, carrying its 61 mW,
and each in-flight macro as one load of 8 mW.

Cause
-----

The drop is carried by M9. Fed along every strap, M9 carries no lateral
current, and the slices read 1.0 to 1.2% and the in-flight macros 1.0 to
1.15%, which is the share of M8 and the stacked vias down to the slices' M5
pins and the spine's M5 straps. Fed at bumps, each VDD bump over a slice
supplies about 15 mA into the one or two 1.6 um straps under its pad, and the
current runs up to 25 um along them before M8 spreads it. M9 is 0.401 ohm a
square in the analysis, so one strap has 0.25 ohm/um, and the drop along the
straps adds 1.6 to 2.0 points at the loads in the table above. The mean
drop over the top's own cells rose from 0.08% to 0.74% on VDD and to 0.85%
on VSS.

The worst spot with straps, the band rows at the south edge (1.68% on VDD),
is below M9 and no bump map can lower it.

With 4 um M9 straps the slices fall to 1.6 to 2.0%, and the worst spots move
to the south band rows at the far corners of each rail's array (the last VDD
column is 44.6 um from the east edge, the first VSS column 44.6 um from the
west edge) and to the in-flight macros. M9 runs north to south, so the 30 to
45 um from the nearest bump column to those corners is carried on M8, which
the wider M9 does not help. The average drop fell from 5.6 to 4.3 mV on VDD
and from 6.3 to 3.9 mV on VSS.

Fix
---

No bump map over the 1.6 um grid fits 2%. The M9 share grows roughly with
the square of the rail pitch, and 35 um a rail still read 2.25% and 2.38%.
Straps of 4 um, which the technology LEF allows (M9 has no maximum width,
and wide M9 needs 1.0 um of spacing where 1.4 um is left), bring both rails
within 0.23 points of the share but not under it.

M8 straps at half the pitch (2.16 um) were not tried. With 0.62 um straps
that leaves 0.46 um between VDD and VSS, below the 0.5 um that M8 needs at
that width, and narrower straps would change the stacked vias whose whole
cuts the present pitch and offset were chosen for. What could still fix it,
only the second tried here:

- An array offset or an extra column and row at the die edge, so that each
  rail has bumps within about 25 um of every corner.
- Bumps at 40 um a rail, together with the 4 um straps, bring VSS under 2%
  (1.96%). VDD stays at 2.15% in the same band row at (400.8, 0.5), because
  the last VDD column is still 37 um from the east edge.
- M8 straps at half the pitch in the south band and over the in-flight
  macros only, with a width that keeps 0.5 um of spacing.

The layout was not changed, and ``signoff/wqs_top.toml`` still has no
sources.

Not checked
-----------

- The drc, gds and lvs checks and the rest of the sign-off were not run on
  the 4 um straps.
- With 4 um straps, the generator kept only straps whose whole width lies
  under a pad, so each rail had 144 feed points instead of 176 and 160.

- The 35 um map has an odd number of sites in both directions, so VSS got
  17 fewer bumps than VDD. It served only to see how the drop follows the
  pitch.
- In the 50 um map, the last VDD column is 44.6 um from the east edge of the
  die and the first VSS column 44.6 um from the west edge. Other offsets of
  the array were not tried.
- The slice's 0.48% was measured with the slice fed over its own pins, not
  through the top's grid.
- The generator stops with an error on a DEF without M9 supply stripes
  (seen on the floorplan's DEF) and on one without a die area.
