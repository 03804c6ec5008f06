Flat timing judged, scan_en timed in shift, and the ECO in the flow's mode
==========================================================================

Two of the project's checks were weaker than the targets that they report.
The flat timing sessions recorded slack, port-register skew and budget use,
but ``make flat-timing`` failed only on an open slice budget, so a top with
a hold miss of 1 ps or a port register 60 ps from its mean would have
passed. And both sign-off modes held ``scan_en`` by case analysis, 0 in
``func`` and 1 in ``shift``, so no sign-off run and no flat session timed
the enable from its port to the scan flops and clock gates. The ECO stage
also took the SDC's default mode, ``func``, while the slice's route stage
had run in the layout flow's mode, where ``scan_en`` is free.

Changes
-------

- ``flow/flat/judge.py`` reads the twelve sessions (flat, slice and top
  alone, each mode and corner) and fails on negative setup or hold slack,
  on a failing endpoint, on a port register over its bar, on an open slice
  budget, on ``scan_en`` starting a path in ``func`` or none in ``shift``,
  and on a missing session, row or number or an unparsed line. A miss whose
  key is in ``signoff/pending`` reads OPEN, and a listed key with nothing
  open fails. ``make flat-timing`` runs it on every session.
- Both SDC files hold ``scan_en`` low in ``func`` only. In ``shift`` it is
  free, so sign-off and the flat sessions time it at 10 ns for setup and at
  FF for hold. The layout flow's mode is unchanged, so the frozen slice and
  the top rebuilt byte for byte (slice DEF b8c486854749, GDS ae9766c2bc12;
  top DEF 114f70c222b9, SPEF f1966e41f7c0, GDS 816f701c6351).
- The flat sessions record the worst slack of the paths from ``scan_en``,
  check that it is constant at every slice in ``func`` and timed through
  every slice in ``shift``, and the hand-off budget file gives its use.
- The hand-off check wants ``scan_en`` held at 0 in the ``func`` SDC and
  free in the ``shift`` SDC.
- The ECO stage runs with ``SIGNOFF_MODE=flow``, the mode of the slice's
  route stage, so that its repair sees the paths from ``scan_en``.
- The targets script also judges the top's hold buffers against 1,000 and
  its SLVT share against release 1.1's 5.8%, two bars that the README's
  table named and that no script judged. The top's 6.2% misses and stands
  in ``signoff/pending`` as ``vt_top_release``.

Bad inputs
----------

``make flat-timing-check-fails`` copies the sessions, spoils one row for
each case and wants the judge to fail with the fault's message. All seven
were caught (flat_fails_1)::

   judge: flat_hold misses its target in flat_func_fast (worst slack: -1.0 ps, tns -1.0, 1 failing against 0 or more) and has no row in signoff/pending
   judge: flat_setup misses its target in flat_shift_slow (worst slack: -0.5 ps, tns -0.5, 1 failing against 0 or more) and has no row in signoff/pending
   judge: port_skew misses its target in flat_func_slow (u_slice1: 60.0 ps against 55.6 ps) and has no row in signoff/pending
   judge: slice_budgets misses its target in flat_func_slow (u_slice0 fabric input: 621.0 ps against 620 ps) and has no row in signoff/pending
   judge: session flat_shift_fast scan_en hold: '-' is not a number
   judge: build/flat/bad/unparsed/flat_func_slow.tsv:103: unparsed line 'extra	row'
   judge: session top_func_fast: 0 slack rows, not one
   flat timing: every bad input was caught

``make targets-check-fails`` gained two cases: a copy of the top's netlist
with 20 more instances named ``hold*`` fails ``hold_buffers_top``, and the
pending list without ``vt_top_release`` fails that row.

Scan enable on the frozen layouts
---------------------------------

Flat timing of release 1.4's layouts with the new shift mode
(flat_timing_11) passes the judge, 184 rows in 12 sessions. The slice and
the top pass sign-off's timing checks in both modes (slice_timing_1 and
top_timing_1, ``--only timing``, and again with ``--record`` as
slice_timing_2 and top_timing_2): setup +84.5 and +42.9 ps at SS, hold
+8.7 and +9.4 ps at FF, as before. The shift mode now times 26,912
endpoints in the slice and 50,635 at the top, against 21,940 and 41,404.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths from ``scan_en``, shift
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - flat
     - +8,935.5 ps
     - +26.0 ps
     - +17.7 ps
   * - slice alone
     - +8,533.3 ps
     - +46.8 ps
     - +24.3 ps
   * - top alone, on the slice's views
     - +8,935.6 ps
     - +26.0 ps
     - +17.7 ps

``scan_en`` reaches the slices' pins at most 586.4 ps after the top's mean
clock arrival (``u_slice1``, SS), against the slice's 1,000 ps in shift.
The other figures of the flat sessions did not move: +31.0 ps setup at SS
and +9.4 ps hold at FF in ``func``, +8,920.0 ps setup in ``shift``, and the
slices' port registers 34.6 ps from their mean.

The ECO in the flow's mode
--------------------------

The stage in the new mode (eco_flow_1) routed clean, but its repair of the
routed layout left setup at -52.6 ps, where the stage in ``func`` mode
(eco_func_1, which gave release 1.4's ECO DEF 42d041df0f52 again) had
ended at +7.4 ps. The placed repair already differs between the modes
(-238.8 against -220.7 ps before it, 3,061 against 3,079 nets routed
again). The failing path ends at the descriptor banks' address::

   u_next0.u_macro/rdata_out[4] (fakeregfile_128x64)      563.0
   rebuffer564/Y (BUFx5_ASAP7_75t_L)   106.7 fF            888.8
   u_bank0.u_macro/addr_in[4] (fakeram_256x64)  slew 1007.0  1339.4
   slack (VIOLATED)                                          -52.6

``net564`` is an untouched net: the ECO did not change its pins, so the
repair held it and its driver, and could change nothing. The router had
moved it to make room, from 213 um of wire with 68 vias in the frozen
slice to 383 um with 200 vias, which took its wire delay from 180 ps to
450 ps. The stage in ``func`` mode had moved it too, to 348 um with 117
vias, and met timing. A second trial (eco_flow_2) freed the nets of the
failing paths for timing repair, which then changed nothing.

The stage now records each untouched net's frozen wire length before the
detailed route. After the first extraction it destroys the wire of every
untouched net on a path that misses setup whose length grew, and routes it
again from its guide in the route after the repair. In eco_flow_3 that was
``net564`` alone, which came back at 154 um, and the stage ended at +9.6
ps setup and +8.9 ps hold. Such a net keeps its pins, so it still counts
as an untouched net whose wire changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO slice
     - release 1.4 (``func``)
     - eco_flow_1
     - eco_flow_3
   * - setup at the stage's extraction
     - +7.4 ps
     - -52.6 ps
     - +9.6 ps
   * - hold at FF
     - +8.7 ps
     - +8.9 ps
     - +8.9 ps
   * - untouched nets moved
     - 900 of 28,359 (3.17%)
     - not counted
     - 965 of 28,361 (3.40%)
   * - cells moved outside the cone
     - 0.00%
     - not counted
     - 0.00% of 32,419

The full sign-off of the new ECO slice (slice_eco_signoff_s22, with
``--record``) passed with setup +21.9 ps at SS and hold +9.3 ps at FF
(+24.7 and +9.4 in release 1.4), and the top on its views passed sign-off's
timing checks (top_eco_timing_s22, +42.9 and +9.4 ps). The stage's own extraction reads setup
12.3 ps lower than sign-off on this layout. Cone timing: setup +25.9 ps
inside the cone and +9.6 ps outside it at SS, hold +32.8 and +10.0 ps at
FF. Flat timing on the ECO slice (flat_eco_6) passes the judge: +9.5 ps
setup at SS, +9.4 ps hold at FF, ``scan_en`` +8,933.7 ps and +17.7 ps, and
583.9 ps of its budget used.

Failed or unchecked
-------------------

- The untouched-net target of the ECO is missed by more than before, 3.40%
  against 3.17%, and stays open.
- Which of the two detailed routes of the stage moves how many untouched
  nets was not measured for this layout.
- The shift mode's hold at FF through ``scan_en`` is +17.7 ps at worst and
  was not compared path by path with the chains' hold.
- The judge of flat timing and the targets' new rows were seen to fail on
  spoiled copies of real results. No run had a real flat miss to catch.
