Hand-off files of the signed-off levels
=======================================

``make handoff`` ran on the layouts that were signed off, slice_route_5
and top_route_9, read from the main build folder without writing into it::

   make handoff THREADS=2 SLICE_DIR=/var/cache/coonoor-build/wqs_slice \
     TOP_DIR=/var/cache/coonoor-build/wqs_top FLAT_DIR=/var/cache/coonoor-build/flat

It took 34 seconds on 2 threads, with five sessions a level (three corners
and two modes). The inputs were the files that flat_timing_2 names (sha256,
first 12 digits): the top's netlist ``f35bdfef42b3`` and SPEF
``2da8962766fd``, the slice's netlist ``d7cb8f302d42`` and SPEF
``d2d07a2cb5fc``. Both levels passed the target's own check, and the check
failed as it must on the copy with the fast model in place of the slow
one::

   handoff check: wqs_slice in build/handoff/wqs_slice, 17 files, corners and pins as expected
   handoff check: the fast view in the slow view's place was caught
   handoff check: wqs_top in build/handoff/wqs_top, 14 files, corners and pins as expected
   handoff check: wqs_top_slow.lib has nom_voltage 0.77, the kit's SS has 0.63
   handoff check: wqs_top_slow.lib has nom_temperature 0.0, the kit's SS has 100.0
   handoff check: wqs_top_slow.lib is not library wqs_top_slow

A second call did nothing, a call into an emptied folder wrote the same
manifests, and ``sha256sum -c`` passed on both.
``make handoff-eco``, with no ECO folders yet, stopped at once with
``handoff wqs_slice_eco: build/wqs_slice_eco/6_final.gds is missing``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - File
     - wqs_slice (bytes)
     - wqs_top (bytes)
   * - GDS
     - 56,547,846
     - 122,616,892
   * - LEF
     - 81,520
     - 348,225
   * - Liberty, slow, typical, fast
     - 1,251,837, 1,279,188, 1,264,110
     - 5,298,343, 5,270,779, 5,119,653
   * - netlist
     - 4,247,645
     - 6,729,215
   * - SPEF, each corner
     - 42,756,533
     - 55,860,853
   * - SDC, func and shift
     - 221,850, 222,313
     - 1,007,709, 1,007,710

The top's abstract is 414.288 x 192.24 um with 2,003 signal pins, exactly
the netlist's ports (1,171 on M5, 832 on M7), and ``VDD`` and ``VSS`` on
M9. The pin check also ran once by hand on the slice's abstract: it is
170.208 x 86.4 um with the netlist's 463 ports. Each SDC holds one clock,
the mode's ``scan_en`` value and a reference register on every port delay.
The top's written func SDC gave the same slack at SS as the project's
constraints in a session of the top alone (+29.39 ps setup, +25.65 ps
hold), which are the figures of flat_timing_2.

Clock insertion
---------------

The clock reports come from one corner a session, with an ideal edge at
``clk`` and the derates in.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival from the level's ``clk`` (ps)
     - SS
     - TT
     - FF
   * - top registers (9,151), mean
     - 370.7
     - 284.2
     - 235.7
   * - in-flight memories (8), mean
     - 389.8
     - 297.4
     - 245.4
   * - ``u_slice0`` to ``u_slice3`` clock pins
     - 74.4 to 78.5
     - 58.8 to 62.2
     - 50.3 to 53.6
   * - slice registers (4,961) from the slice's pin, mean
     - 266.4
     - 202.7
     - 165.9

Not run
-------

- The ECO levels, which do not exist yet.
- The shift SDC was not compared against the project's constraints by
  slack, and neither SDC of the slice.
- The top's timing models were not read back in a session of a level
  above, since there is none here.
