Slice IR drop fed at the top's via stacks
=========================================

The slice's supply pins are its M5 straps, and the top reaches them only
through the stacked vias under its M8 straps (Top floorplan, section Power
grid). Until now the slice's IR check fed each net over the whole length of
its 63 M5 pin shapes, so the drop along M5 between two rows of vias was never
counted. The check is now fed at the via stacks that the routed top really
places over the slice.

Feed points
-----------

``flow/slice_feed_points.py`` reads the routed top's DEF and the slice's
DEF. It takes every VDD and VSS point of the top that carries vias from M5
up to M8, keeps those inside each ``wqs_slice`` instance, and moves them into
the slice's coordinates (``u_slice1`` and ``u_slice3`` are placed FN, so x is
mirrored across the slice width). Every point must land on a slice pin of the
same net, otherwise the script stops.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Instance
     - VDD stacks
     - VSS stacks
   * - ``u_slice0`` (N)
     - 1,260 (20 rows)
     - 1,197 (19 rows)
   * - ``u_slice1`` (FN)
     - 1,260 (20 rows)
     - 1,197 (19 rows)
   * - ``u_slice2`` (N)
     - 1,197 (19 rows)
     - 1,260 (20 rows)
   * - ``u_slice3`` (FN)
     - 1,197 (19 rows)
     - 1,260 (20 rows)

Each mirrored copy has exactly the sites of the R0 copy beside it. The north
and south rows are 97.2 um apart, which is 22.5 M8 pitches, so VDD and VSS
trade places between them and no site is common to all four instances. The
sparsest instance on each net is therefore taken: ``u_slice2`` for VDD (rows
at y = 3.67 to 81.43 um) and ``u_slice0`` for VSS (the same rows). That gives
1,197 feed points for each rail, one on each of the 63 pins in each of 19
rows. The pins run from y = 1.07 to 85.33 um, so their top 3.9 um lies beyond
the last row. The list is written into ``power.sources`` of the slice's
implementation settings.

The script was seen to fail on a bad input. With ``u_slice1`` set to N in a
copy of the top's DEF, it stops with ``u_slice1: stack of VDD at (289.188
159.19) misses the slice's pins`` and exits 1. A net name that the slice
lacks (VCC) stops it with ``no pin boxes on VCC``.

Run
---

The run used a copy of the slice's configuration under the build folder,
with the same includes and the same sources as now committed, on the main
build's routed slice (its folder linked into ours):
``signoff run build/so_cfg/wqs_slice.toml --only power,ir --out
/var/cache/coonoor-irfeed/so_power -j 4``, where ``build`` is a link to that
folder. Both checks passed (power in 215 s, IR in 364 s), and the verdict is
PARTIAL because the other checks were left out. An earlier run with ``--only
power`` alone ran no IR check, because IR is a check of its own. The power is
61.31 mW, the same as in the last whole sign-off of the slice, so only the
feed has changed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Over all M5 pins (``slice_signoff_4``)
     - At the 1,197 via stacks
   * - VDD
     - 0.484%, 3.39 mV at ``u_next0_clock_buffer`` (113.13, 83.43)
     - 0.639%, 4.47 mV at ``u_next0_clock_buffer`` (113.13, 83.43)
   * - VSS
     - 0.454%, 3.18 mV at ``hold11360`` (139.833, 83.16)
     - 0.635%, 4.45 mV at ``u_flow_state_clock_buffer`` (146.448, 83.7)

Both rails stay within the slice's share of 1%, with 0.36% to spare. The
worst spots are near the north edge of the slice, 2 um above the last row of
vias, where the current has to flow along M5 from that row.

Not checked
-----------

- The denser pattern (20 rows, as VDD has in the north slices) was not run.
  It puts vias within 1.74 um of the north end of the pins, so it is
  expected to give less drop than the pattern that was taken.
- No whole sign-off was run, and the top's own IR check was not rerun.
- The feed points follow the top's grid. A change of the M8 pitch or offset,
  or of the slices' placement, needs the script run again after the top is
  routed, and the list committed again.
