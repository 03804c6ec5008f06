Top static drop fed at bump sites
=================================

We fed the top's grid from a bump array over the die instead of along every
M9 strap. At a rail pitch of 50 um the drop is 3.05% on VDD and 3.11% on VSS,
against the top's share of 2%, so the sources are not in the sign-off
configuration yet. Added to the slice's 0.48% (slice_signoff_4), the rails
reach 3.53% and 3.59% against the 3% limit.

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

We chose 50 um per rail because it is the pitch at which the sign-off
command's closing notes report bump-fed grids on ASAP7 (sections "Power" and
"asap7, at 20,000 cells and more"), and because a nearest pitch of 35 to
40 um is what a fine-pitch flip-chip or micro-bump array over a block of
this size gives. The pad of 16 um is the one those notes use. Note that
the present die draws 294 mW on 0.080 mm2, about 3.7 W/mm2, which is more
than twice the 1.6 W/mm2 of the notes.

Runs
----

All runs used the layout of the main build as rebuilt on 2026-12-23, with
``signoff run --only power,ir`` on a scratch copy of
``signoff/wqs_top.toml`` whose sources the generator wrote, for example::

   python3 flow/top/bump_sources.py build/wqs_top/6_final.def --config scratch.toml
   signoff run scratch.toml --only power,ir --out build/ir_bumps_50 -j 4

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

The worst spots of top_ir_bumps_50, from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``:

.. code-block:: text

   drop/VDD: 3.0533 % (at most 2), 21.4 mV at u_slice1 (324.288, 144.72)
   drop/VSS: 3.1123 % (at most 2), 21.8 mV at u_inflight3.u_macro (211.108, 54.96)

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Load
     - Position (um)
     - Straps
     - Bumps, 50 um
     - Nearest bump
   * - ``u_slice1``, VDD
     - 324.3, 144.7
     - 1.18%
     - 3.05%
     - 14.7 um
   * - ``u_slice0``, VDD
     - 89.6, 144.7
     - 1.18%
     - 2.90%
     - 24.3 um
   * - south-east band row, VDD
     - 401.0, 0.5
     - 1.68%
     - 2.66%
     - 32.4 um
   * - ``u_inflight3.u_macro``, VSS
     - 211.1, 55.0
     - 1.15%
     - 3.11%
     - 27.0 um
   * - ``u_slice2``, VSS
     - 89.4, 47.5
     - 1.19%
     - 2.79%
     - 14.9 um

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

Fix
---

No bump map over the present grid fits 2%. The M9 share grows roughly with
the square of the rail pitch, and 35 um a rail still read 2.25% and 2.38%,
while the straps alone leave 0.3 to 0.8 points for M9 at the worst spots.
What would fix it, none of it tried here:

- Wider M9 straps at the same 10.8 um pitch (for example 4 um instead of
  1.6 um, which still leaves 1.4 um of spacing) cut the M9 resistance a rail
  by 2.5 times.
- Bumps at 35 to 40 um a rail, together with the wider straps.
- A stronger path below M9 at the band rows of the south edge and at the
  in-flight macros, for example M8 straps at half the pitch there. M8
  cannot be wider than 0.62 um, because of the M6 and M7 pads of its
  stacked vias.

The layout was not changed, and ``signoff/wqs_top.toml`` still has no
sources.

Not checked
-----------

- The 35 um map has an odd number of sites in both directions, so VSS got
  17 fewer bumps than VDD. It served only to see how the drop follows the
  pitch.
- In the 50 um map, the last VDD column is 44.6 um from the east edge of the
  die and the first VSS column 44.6 um from the west edge. We did not try
  other offsets of the array.
- The slice's 0.48% was measured with the slice fed over its own pins, not
  through the top's grid.
- The generator stops with an error on a DEF without M9 supply stripes
  (seen on the floorplan's DEF) and on one without a die area.
