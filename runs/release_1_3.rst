Release 1.3 run of commit 6fdeeb5
=================================

Commit 6fdeeb5 carries the ECO stage that routes only the touched nets
(``runs/wqs_slice_eco_4.rst``). A clean checkout of it, in a new folder with
an empty build folder, an empty HOME and only the kit's and tools'
variables set, ran::

   make -j2 signoff SIGNOFF_FLAGS=--release

from 23:49. CI shared the machine for its first 13 minutes. The frozen
levels passed, and the ECO slice failed, so this run does not make
release 1.3, and the current release stays 1.2.

::

   SIGNOFF PASS wqs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS wqs_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN SHIFT PASS (slice and top), FOUR STATE PASS (RTL, routed slice, routed top), bad inputs caught
   targets: 14 passed, 0 open, 0 failed
   SIGNOFF FAIL wqs_slice-eco (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, levels, faults

The frozen layouts are byte for byte those of release 1.2: slice DEF
b8c486854749 and GDS ae9766c2bc12, top DEF ddad2be12140, SPEF 810340966e8e
and GDS 95020995545c. The ECO stage took 17.0 minutes from the patch to
the final database (19.5 in release 1.2), with 786 s and 202 s of detailed
routing, no violation, and the ECO DEF 28b948fb2689 of the working build.

What failed
-----------

::

   FAIL  electrical   7 of 13 items passed, 212 s
           fail slew/func/SS: 5 pins over; worst u_pipe._1611_/A2 0.3294 ns (at most 0.32), u_pipe._1611_/A3 0.3294 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst u_pipe._1535_/A2 0.325 ns (at most 0.32), u_pipe._1557_/A2 0.325 ns (at most 0.32)
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.058894, recorded as 0.034128 (within 0.0222)

- Slew. The pins are on two untouched nets, ``net2108`` (driven by the
  frozen ``rebuffer2108``) and ``net471`` (``rebuffer471``). The router moved
  both aside for the touched nets, and they grew from 195 to 296 and from
  133 to 213 segments and vias. The stage's repair of the routed layout
  held every untouched net, so it could not mend them, and it ran no design
  repair at all.
- Record. The ECO slice's setup at SS rose from +34.1 ps, which
  ``runs/signoff.csv`` holds from the 1.2 ECO, to +58.9 ps, beyond the 2% of
  the period that the record check allows. The figure moved because the
  layout is new, and it needs a run with ``--record`` on the new layout.

The ECO slice's other figures: hold +9.3 ps at FF, 61.73 mW, cell area
4,250.0 um2, wire length 238,530 um. The rerouted-net check reports 856
untouched nets moved (3.02%), open against its pending row.

Fix tried, and not yet found
----------------------------

Design repair on the routed layout, with the frozen cells held and the nets
free, ran before the timing repair in one trial of the stage in the working
build (eco_route_17). It buffered 14 nets, but neither ``net2108`` nor
``net471``, since the stage's own timing reads their slew under the limit,
and ``signoff run signoff/wqs_slice_eco.toml --only electrical,slack`` still
failed (``u_pipe._1611_/A2`` 0.330 ns at SS), with setup +65.9 ps and 885
untouched nets moved (3.12%). The trial was not kept, so the committed stage
is the one that this run used. The next step is a slew margin in that
repair, so that it sees what sign-off sees, and then a run of both ECO
levels with ``--record`` before the next release run.

The sign-off of the ECO top was still running when this record was
written, and its verdict is not recorded here. Flat timing after the ECO,
the targets after it and the hand-off were not reached in this session.
