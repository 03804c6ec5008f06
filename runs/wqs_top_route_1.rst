Top clock tree, routing and GDS, first runs
===========================================

The placed top (``3_2_detail_place.odb``, setup +43.9 ps at SS, hold
-5.4 ps on ``rst_n`` with ideal clocks) was taken through the clock tree,
routing, extraction and the assembled GDS, on the routed slice's views.
The stages are ``flow/top/cts.tcl``, ``route.tcl``, ``final.tcl`` and
``extract.tcl``, and ``make cts-top route-top final-top gds-top
extract-top`` runs them.

The tree has one root at the clock pin. The four slice clock pins stay on
it as sinks, balanced by the insertion delay in each slice's timing view,
and the in-flight memories are taken off the clock net and hung on the
register tree, as in the slice. Signals are routed on M2 to M7 with pin
access on M1. The slices block M1 to M5 over their whole area, so wires
cross them on M6 and M7 only.

What was run
------------

Four variants of the port buffers, all from the same placement, with the
tree bounded at 20 ps (``CTS_ARGS``), the tree and extraction on 4
threads and the router on 8. After each, ``signoff run
signoff/wqs_top.toml --only slack,electrical,routing`` ran (with
``clocks`` as well after run 4, which was stopped before it ended).

- Run 1 had no port buffers. It routed clean and passed slack and routing,
  but failed ``port_buffers``: 556 ports were wired straight to logic,
  most of them ``client_rsp_data`` behind inverters.
- Run 2 put ``buffer_ports`` on every port ahead of the tree. The only rows
  are in the spine, so the buffers of the fabric ports stood up to 170 um
  from the slice pin and the port beside it. The feedthrough from
  ``u_slice3/fabric_s_data`` to ``fabric_s_data`` missed setup at SS by
  19.7 ps after extraction (TNS -108.9 ps).
- Run 3 buffers only the ports that reach logic. The 794 port nets that
  reach only the slices or a buffer are held with ``set_dont_touch`` while
  ``buffer_ports`` runs (727 input and 481 output buffers). Sign-off
  counts the slices' pins as logic, so ``port_buffers`` still failed on
  528 ports, the first of them fabric ports.
- Run 4 buffered every port again, with BUFx6f at the outputs. It passed
  ``port_buffers``, but 255 pins broke the 320 ps slew limit at SS (the
  slices' fabric outputs driving 45 fF to the spine, 423 ps at worst), and
  setup at SS missed by 10.4 ps from ``fabric_n_data[190]`` into
  ``u_slice1``.

Run 3 was kept and run again through make (run 5), which gave the same
figures to the tenth of a ps. ``build/wqs_top`` holds that run. The whole
sign-off ran on it, ``signoff run signoff/wqs_top.toml --out
build/signoff/wqs_top_full -j 8``, without ``--record``.

Figures
-------

Stage timing is in the flow's own mode, in which ``scan_en`` is free and
timed at the functional period. Its worst path runs from ``scan_en`` to the
slices' ``scan_en`` pins, which in the sign-off modes is held constant
(func) or timed at 10 ns (shift), so the functional mode is given beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 1
     - Run 3 and 5
     - Run 4
   * - port buffers, inputs and outputs
     - none
     - 727, 481
     - 995, 936
   * - clock buffers, tree depth
     - 437, 10 levels
     - 473, 10 levels
     - 959
   * - register clock mean at SS, FF
     - 361.7 ps, 225.5 ps
     - 350.9 ps, 208.8 ps
     - 344.6 ps, 204.9 ps
   * - slice clock pins at SS, FF (early to late)
     - 96.8 to 115.8 ps, 61.3 to 72.2 ps
     - 90.5 to 103.6 ps, 54.0 to 64.9 ps
     - not read
   * - in-flight memory clock pins at SS, FF
     - 350.0 to 407.5 ps, 216.5 to 253.5 ps
     - 340.8 to 395.5 ps, 202.4 to 234.4 ps
     - not read
   * - tree skew, skew by the timer with derates
     - 9.2 ps, 81.2 ps
     - 9.5 ps, 74.6 ps
     - 14.9 ps, 70.6 ps
   * - before repair, setup (flow) and hold
     - -50.5 ps, -64.1 ps
     - -47.8 ps, -49.3 ps
     - -39.4 ps, -42.8 ps
   * - after the tree, func SS setup, FF hold
     - +2.2 ps, +7.8 ps
     - +112.1 ps, +10.0 ps
     - +10.8 ps, +10.0 ps
   * - after the tree, flow SS setup (TNS)
     - -41.3 ps (-82.6)
     - -41.4 ps (-82.8)
     - -33.0 ps (-65.9)
   * - hold buffers at the tree, at global route
     - 6,232, not read
     - 6,353, 1,633
     - 6,497, 1,617
   * - congested gcells, before and after repair
     - 0, 0
     - 0, 0
     - 0, 0
   * - global route, flow SS setup (TNS), FF hold
     - -28.4 ps (-66.1), +10.0 ps
     - -22.7 ps (-55.9), +10.0 ps
     - -66.0 ps (-1,408.3), +10.0 ps
   * - router violations
     - 0
     - 0
     - 0
   * - extracted func setup at SS, TT, FF
     - +23.1, +228.3, +299.2 ps
     - +75.8, +247.4, +309.2 ps
     - +7.0, +120.8, +178.5 ps
   * - extracted hold at SS, TT, FF
     - +23.9, +13.4, +7.2 ps
     - +23.7, +14.0, +8.0 ps
     - +25.1, +14.9, +9.6 ps
   * - cells, taps and fillers apart
     - 38,103
     - 38,459
     - 40,956
   * - cell area, design area
     - 6,339.7 um2, 66,167 um2
     - 6,350.3 um2, 66,177 um2 (89%)
     - 6,552.9 um2, 66,380 um2
   * - sign-off setup, hold
     - +35.2 ps, +6.9 ps
     - +91.6 ps, +7.7 ps
     - -10.4 ps, not read
   * - sign-off routing, electrical
     - PASS, FAIL (port_buffers, 556)
     - PASS, FAIL (port_buffers, 528)
     - PASS, FAIL (slew, 255 pins at SS)

In run 3, 9,143 of the cells are flops and 7,984 are hold buffers. Of
these, 4,719 drive a scan input, 2,213 drive another hold buffer and 227
drive a D input.

The slice pins are clocked about 250 ps ahead of the top's registers at
SS, which is the slice's own insertion delay (253.8 to 267.0 ps in its
slow view). At FF the slice's registers come up to 30 ps ahead of the
top's mean, since the fast view's insertion (150.5 ps) is a smaller share
of the tree.

GDS
---

The top's DEF is drawn from the kit's cell layouts, and the slice's
routed GDS (``build/wqs_slice/6_final.gds``) is read last by
``flow/merge_gds.py`` under ``blocks``. Its cells replace those of the
same name, so that the kit cells and vias that both layouts hold are not
drawn twice. In run 1 the merged ``wqs_slice`` cell was compared with the
slice's own GDS (330,077 shapes and 589,529 instances in each), and the
kit cells with the kit's layouts (``SDFHx1``: 299 shapes in each). The
GDS of run 5 holds 205 cells (117.5 MB). Its memories stay black boxes.

Whole sign-off of run 5
-----------------------

The run took 19 minutes and ended in SIGNOFF FAIL, with 26 checks passed
and structure, drc, electrical and record failed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - slack
     - PASS, setup +91.6 ps, hold +7.7 ps, 41,388 endpoints
   * - clocks, sdc, constrained, exceptions
     - PASS
   * - routing, lvs, ir, power
     - PASS, 293.5 mW with each slice's own 61.4 mW
   * - equiv, rtl, gatesim, bench, mutants, levels, goals
     - PASS
   * - electrical
     - FAIL, ``port_buffers`` on 528 ports
   * - structure
     - FAIL, ``unread_input`` on 56 inputs, ``client_req_data`` bits 31
       to 25 of each port, which the interface marks as ignored, not
       listed under ``[[allow]]``
   * - drc
     - FAIL, 769 markers of M6.W.2 (M6 at most 640 nm tall) and 117 of
       V7.M7.EN.1, on 168 of the die's 840 windows
   * - record
     - FAIL, no row for ``wqs_top`` in ``runs/signoff.csv``, since the run
       was made without ``--record``

The M6.W.2 markers are M6 shapes 1.536 um tall, as tall as an M8 strap,
at x positions 5.4 um apart, which is the pitch of the spine's M5 straps.
They are the M6 pads of the grid's stacked vias from M5 to M8, not router
wires, and the V7.M7.EN.1 markers lie on the same pitch. The router's own
check (routing) is clean.

Open items
----------

- The grid's stacked vias from M5 to M8 (``flow/top/grid.tcl``) break
  M6.W.2 and V7.M7.EN.1. Their M6 and M7 pads need to stay under 640 nm
  in height, for example by more, shorter via arrays across each M8 strap.
- ``signoff/wqs_top.toml`` needs an ``[[allow]]`` entry with what =
  ``"unread_input"`` for the ignored bits [31:25] of ``client_req_data``.

- ``port_buffers`` fails on 528 ports that have no buffer before a slice
  pin. In run 1, 501 port nets ran straight to a slice pin. A buffer for such a port needs a row near the slice edge, and the
  floorplan has rows in the spine only. Rows in the 4.32 um band between
  each slice and the die edge, or the fabric ports brought into the spine,
  would mend it. Both are floorplan changes.
- Hold repair at the top inserts almost one hold buffer for each flop,
  most of them on scan paths between flops whose clocks differ by the
  tree's 75 ps of derated skew. In run 1 the repair at the tree reached its
  buffer limit.
- ``flow/merge_gds.py`` has changed, so the slice's GDS stamp no longer
  matches and ``make gds-slice`` would stream the slice again. The new
  file would differ from the signed-off one in its time stamps only, and
  the slice's sign-off would have to be run again on it. ``gds-top`` reads
  the slice's GDS without remaking it.
- Flat timing across the slices has not been run.

The picture of the routed top is ``runs/wqs_top_route.png``, drawn by
``flow/top/picture.tcl`` from ``build/wqs_top/6_final.def``. It shows the
client nets on M7 over the south slices, beside the spine.

Second whole sign-off, with the record
--------------------------------------

After the unread request bits were listed under ``[[allow]]`` and the top's
three misses were entered in ``signoff/pending``, the whole run was
repeated with ``--record`` (``signoff run signoff/wqs_top.toml -j 12
--record``, 12 minutes 43 seconds) on the same layout:

::

   OPEN  electrical   12 of 13 items passed, 106 s
   OPEN  drc          3 of 5 items passed, 759 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row wqs_top:record: remove the row
   SIGNOFF FAIL wqs_top (not signed off): 27 passed; failed: record; open: drc, electrical

The run wrote the top's figures to ``runs/signoff.csv``, so the record row
was taken out of ``signoff/pending``. The remaining misses are the two
pending rows, drc and electrical. Power with the four slices at their own
run's 61.4 mW is 293.5 mW (an estimate, since it rests on the memories' 3 mW
each), setup slack +91.6 ps and hold slack +7.7 ps.
