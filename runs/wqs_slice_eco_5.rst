Repair of the routed ECO slice on its extracted wires
=====================================================

The release 1.3 run of 6fdeeb5 failed the ECO slice on slew
(``runs/release_1_3.rst``): sign-off read 0.329 ns at SS on
``u_pipe._1611_/A2`` and 0.325 ns at FF on ``u_pipe._1535_/A2``, against
0.32 ns, on two untouched nets that the router had lengthened (``net2108``
and ``net471``). The stage's own repair of the routed layout had seen no
miss there.

Cause
-----

The stage extracted the routed layout and then repaired it, but extraction
alone does not hand the wires to the timer. It reports this and goes on::

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

So the repair, and its printed slack, still used the global-route estimates
from before detailed routing. The release layout (DEF 28b948fb2689) was
read both ways in a session of the stage's own setup:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Parasitics in the timer
     - ``u_pipe._1611_/A2`` slew at SS
     - Setup at SS
     - Hold at FF
   * - after extraction only
     - 0.023 ns
     - +174.7 ps
     - -27.2 ps
   * - SPEF written and read back
     - 0.341 ns
     - +39.6 ps
     - +8.4 ps
   * - sign-off (release_1_3)
     - 0.329 ns
     - +58.9 ps
     - +9.3 ps

The via resistances were not the cause: the technology already carries the
values that sign-off sets before its extraction (17.2 ohm on V1 to V3).
Design repair on the routed layout (eco_route_17) had run on the same wrong
parasitics, so it did not see the two nets either.

Fix
---

- The stage writes the SPEF of the routed layout and reads it back for both
  corners before the repair, and again after the last route, when it prints
  the slack and writes the limit violators to
  ``reports/eco_repaired_limits.rpt``.
- An untouched net that breaks a slew or load limit on the extracted layout
  is freed for design repair (``net2108`` at ``u_pipe._1611_/A3``, ``net471``
  at ``u_pipe._1535_/A2``), and design repair runs with 5% of slew and load
  limit in hand before the timing repair. It found 5 slew violations,
  inserted 6 buffers in 5 nets and resized one cell.
- The timing repair aims at 2 ps of hold instead of 10. The held paths
  outside the cone stand at +9.7 ps in the frozen slice and cannot be
  padded, and the new paths meet hold with room.

Trials
------

Both ran the committed script on the frozen database at four threads, side
by side with ``make eco-slice``, and differ only in the setup margin of the
routed repair. Slack is the stage's reading after the last route.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 12 12 22

   * - Run
     - Routed repair
     - Setup (ps)
     - Hold (ps)
     - Violations
     - Untouched nets moved
   * - eco_route_18
     - to 15 ps: 78 buffers, 110 resized
     - +7.4
     - +8.7
     - 0
     - 900 of 28,359 (3.17%)
   * - eco_route_19
     - to 5 ps: 67 buffers, 104 resized
     - +5.9
     - +8.8
     - 0
     - 1,027 (3.62%)

On extracted wires the repair found 36 endpoints under 15 ps, and it changed
fewer cells than the repair of release_1_3 (96 buffers, 395 resized). The untouched nets moved rose,
however, from 856 to 900, and the 5 ps trial moved more than the 15 ps one.
The second route's moves follow where the changed nets run, not how many
there are, so the margin is not a handle on them. The margin stays at 15 ps.

``make eco-slice`` gave the DEF of eco_route_18 byte for byte (42d041df0f52),
in 17.5 minutes with 898 s and 122 s of detailed routing.

Sign-off
--------

``make signoff-slice-eco SIGNOFF_FLAGS=--record`` in the working build
(slice_eco_signoff_s21)::

   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        36 of 36 items passed, 183 s
   SIGNOFF PASS wqs_slice-eco: 30 passed; not applicable: antenna, levels, faults, record

It wrote the new figures to ``runs/signoff.csv``: setup +24.7 ps at SS,
hold +9.4 ps at FF, 61.74 mW, cell area 4,248.2 um2, wire length
238,880 um. ``make eco-moved`` finds 0 of 32,419 cells moved outside the
cone, and ``make eco-cone-timing`` reads, on the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Setup outside
     - Setup inside
     - Hold outside
     - Hold inside
   * - frozen
     - +71.9
     - +141.2
     - +9.7
     - +32.7
   * - release_1_3 ECO (not signed off)
     - +55.9
     - +39.6
     - +9.9
     - +32.7
   * - eco_route_18
     - +17.5
     - +7.4
     - +10.0
     - +32.7

The worst path outside the cone is still the flow-state read address,
whose frozen drivers carry the new cones' pins. The earlier repair, timed on
global routes, bought more setup there than the extracted layout needed.
Flat timing on the ECO slice (``make flat-timing-eco``, flat_eco_s21) gives
setup +7.4 ps at SS and hold +7.7 ps at FF with TNS 0, and every slice budget
closed in all four instances (fabric in 599.0 and out 598.6 of 620 ps at
worst).

``make signoff-top-eco SIGNOFF_FLAGS=--record`` then passed on the ECO
slice's new views (top_eco_signoff_s21, SIGNOFF PASS wqs_top-eco, 31
checks), with setup +51.6 ps at SS, hold +7.7 ps at FF (+8.9 ps on the 1.2
ECO slice) and 294.45 mW, and ``make targets-eco`` passed 14 of 14 (drop
sums 1.755% VDD and 1.751% VSS).

Held wiring trials
------------------

A fourth kind of fix was tried after the release commit, outside the
stage: the untouched nets held as fixed metal, so that the router cannot
move them at all. A scratch script wrote the ECO's global-route database as
DEF, turned every untouched net's wire into special wiring (each segment as
a rectangle, with its half-width end extensions, and each via in place),
read that DEF with the guides of the nets to route, and ran the stage's
detailed route on it.

The scripts are kept in ``runs/eco_held/`` as they last ran, for
eco_held_2: ``first.tcl`` (the stage up to global route, which also writes
the touched nets, the DEF and the guides), ``special.py`` (the held wiring
and the freed nets, with ``MARKERS`` naming eco_held_1's marker report),
``route.tcl`` (the detailed route, reading the folder of eco_held_2) and
``moved.py`` (the freed nets whose wires changed). They cannot rebuild the
trials from the repository as it stands. eco_held_0 and eco_held_1 ran
earlier versions of ``special.py`` that were edited in place, the margin
argument of each run was not kept, and the step that cut the global
route's guides down to the nets to route was a command that was not saved.
No rebuild was tried.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - Run
     - Untouched nets left free
     - Violations
     - Free nets moved
     - Route time
   * - eco_held_0
     - none
     - pin access failed
     - -
     - -
   * - eco_held_1
     - 1,583 whose M2 shuts in a pin of a cell being routed
     - 116
     - 653
     - 489 s
   * - eco_held_2
     - those and 984 more within 1 um of eco_held_1's markers
     - 71
     - 1,032
     - 332 s

- With every untouched net held, 170 pins of new and touched frozen cells
  had no access point, since frozen M2 wires run over them. A pin counted as
  shut in when every M2 track across it (and its middle) had a held M2
  shape or via pad within spacing, and 3,124 of the 28,420 pin shapes of the
  routed cells were.
- Freed, those 1,583 nets gave way, and 653 of them moved. Most of the 900
  moves of eco_route_18 are therefore of this kind: new cells stand under
  frozen M2 wires, and reaching their pins needs those tracks.
- The rest does not converge with the wires held. In both trials the count
  stalled between 64 and 120, and 49 of eco_held_2's 71 markers lie at
  x 80 to 90 um, y 40 to 50 um, the channel beside ``u_bank3`` that the
  global route already overflows.

So holding wires alone cannot meet 3% here. The moves come from where the
new cells stand, under frozen M2 and in the channel beside ``u_bank3``, and
the next attempt is a placement of the new cells that keeps their pins off
tracks already in use, with the channel blocked.

Not checked
-----------

- The untouched-net target stays missed (3.17% against 3%) and open in
  ``signoff/pending``.
- The stage's extraction reads setup about 19 ps under sign-off's on the
  same layout. The difference was not traced. It errs on the safe side.
