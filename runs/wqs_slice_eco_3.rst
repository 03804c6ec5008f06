Incremental route of the ECO as it stood
========================================

Release 1.2 routed the ECO slice twice. The incremental route of the nets
that the patch touched left violations, so the stage then destroyed the wire
of every signal net and routed the whole slice again. To find out why the
incremental route failed, the ECO stage of release 1.2 ran unchanged up to
the end of that first route, at four threads, and its database and the
router's report were kept (run eco_incremental_0). It repeats the 1.2 result
exactly: 49 violations after 768 s of detailed routing.
``flow/eco/route_markers.tcl`` sorts the markers by place and measures each
place. ``flow/eco/rerouted_nets.py`` compares the wires with the frozen
slice net by net.

What the route left
-------------------

The incremental global route first ended with an overflow of 145 tracks. It
then moved nets around the congestion and ended with 15 gcell edges over
their capacity by 17 tracks. Eleven of these edges are in the channel between
``u_bank2`` and ``u_bank3`` at x = 81.5 to 86.6 um, just below the banks'
lower edge (y = 42.2 to 43.9 um), where the fabric feedthrough runs north. One
is at the lower corner of ``u_bank1``, and three are in the top gcell row
(0.9 um tall) along the north edge. The global router took off parts of the
wires of 46 nets that the ECO did not touch.

Detailed routing started with 5,909 violations, fell to 132 by the fourth
iteration, then moved between 37 and 312 and stopped at 49:

::

  Violations left: 10 Lef58EolKeepOut on M4, 7 Short on M2, 6 Short on M3, 6 Short on M4, 5 Short on M5,
    4 Lef58SpacingEndOfLine on M4, 2 Cut Spacing on V3, 2 Cut Spacing on V4.
  Why: the count falls too slowly to reach 0. Cure: more room at the places above: a lower density or
    more padding, a larger die, or more layers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 8 12 14 18

   * - Place (um)
     - markers
     - nets touched / untouched
     - cell density
     - new cells
     - free M2 access points on new cells
     - track use M2 / M3 / M4 / M5
   * - 83.7-86.5, 39.3-44.1 (``u_bank3`` corner)
     - 34
     - 16 / 24
     - 0.56
     - 25
     - 323 of 661
     - 0.40 / 0.55 / 0.64 / 0.54
   * - 75.3-76.5, 85.6-86.2 (north edge)
     - 6
     - 0 / 9
     - 0.06
     - 0
     - none
     - 0.20 / 0.10 / 0.20 / 0.06
   * - 42.6-43.3, 42.0-43.4 (``u_bank1`` corner)
     - 5
     - 3 / 3
     - 0.41
     - 10
     - 77 of 227
     - 0.37 / 0.47 / 0.56 / 0.34
   * - three single places
     - 4
     - 4 / 3
     - 0.40-0.68
     - 53
     - 788 of 1,366
     - up to 0.80 on M3

Each place is the markers within 2 um of each other, measured in a window
2 um larger. The worst place is drawn in ``wqs_slice_eco_markers.png`` by
``flow/eco/picture_markers.tcl``, from the window, markers and guides that
``route_markers.tcl`` wrote for this run: the new cells are highlighted, the
wires and guides of the touched nets in its markers are shown over the
cells, and each marker is a white X. The macro at the upper right is
``u_bank3``.

.. image:: wqs_slice_eco_markers.png
   :width: 500

Nets moved
----------

The ECO touches 3,792 signal nets: 1,505 frozen nets whose pins change,
the 702 frozen nets that go with the 701 removed cells, and 1,585 new nets. That
leaves 28,361 untouched signal nets. The incremental route changed the
wires of 2,110 of them (7.4%). They kept 78% of their segments and vias, so
the router moved each locally, but the moves are spread over the whole logic
area and are densest between x = 80 and 100 um and y = 20 and 40 um, not
only at the final markers. After the first two iterations alone
(``-droute_end_iter 1``) 1,858 untouched nets had already moved, so most
moves are the router's answer to the conflicts of its first pass, not to the
last markers. Every untouched net in the north-edge markers had been moved
in this way; none of them is touched by the ECO.

Cause
-----

- The touched nets were routed from nothing. The stage destroyed their
  wires, though most of them are frozen nets that only gained or lost a few
  pins, and the first pass laid 3,064 nets over a slice that was already
  fully routed. That made 5,909 conflicts, and each repair window rips up
  every net inside it, so 2,110 untouched nets moved.
- The global route ended with overflow in the channel beside ``u_bank3`` and
  in the top row. The north-row overflow comes from the ECO's own timing
  repair, which rebuilt cones and placed inverter pairs 61 to 63 um apart
  along the north edge (``rebuffer11511`` to ``rebuffer11512``, and
  ``rebuffer11518`` to ``rebuffer11519``). The channel has two or three
  tracks left per gcell, where new nets cross the feedthrough.
- The second route of the same nets met the same overflowed gcells and the
  same untouched wires around them, so it cleared nothing. The router's own
  reading, more nets than tracks, agrees.

Not the cause: free access points. At the new cells in the markers about
half of the M2 access points are free, as elsewhere in the slice.

Review
------

One reviewer who had no part in the work read this record, the proposed fix
and the requirements before the first routed trial. The findings are rows
ER1 to ER8 of the design review. Four of them changed the plan: a touched
net that lost a pin keeps its wire only where the global route trims it
(checked on each run with the router's wiring check), the untouched nets
must be named and counted by the stage's own check, a stage that leaves
violations fails, and timing is judged on the extracted layout, not at
global route. The reviewer's settling measurement, the count after the first
two iterations, is the one above.

Timing at global route after the ECO's repair was -21.6 ps of setup at SS
(TNS -592 ps) and +10.9 ps of hold at FF. Extraction was refused
(``RCX-0577``) because of the shorts.
