Rebuilding the top from a clean checkout
========================================

The staged top (top_route_9) and the top of the clean-checkout run
(make_signoff_1) had the same netlist, floorplan and grid, but their global
placements parted at iteration 80, the first timing-driven one. The staged
placement had been made on the views of an older slice and was never
redone. After the fix, six clean checkouts at three commits built both
levels to the same bytes at every stage, and their top is the one that
make_signoff_1 built.

Cause
-----

Every top stage sources ``flow/top/design.tcl``, which reads the slice's
abstract and slow Liberty. The stamps of the floorplan, the tree and the
router hashed these views, but the stamps of the grid, global placement and
detailed placement did not. The staged top was placed at 09:41 on the slice
built at 09:28. The slice was built again at 11:51 on new budgets, with other
timing (the slice's extraction gave ``func slow setup 60.4`` before and
``38.7`` after). The next make of the top redid the floorplan, because its
stamp saw new views, and the floorplan came out byte for byte the same. The
grid stamp therefore matched and the placement stages were skipped, while the
tree was redone on the new views::

   grid stamp:     0954e882...  build/wqs_top/2_1_floorplan.odb   (09:41)
   floorplan file: 0954e882...  2_1_floorplan.odb                 (11:53)
   11:54 rebuild:  floorplan.tcl, then cts.tcl, route.tcl, final.tcl, extract.tcl

The slice's Liberty enters global placement only through timing, so the
first 60 iterations agree and the runs part at the first timing-driven
iteration. The table compares the staged log with two placements of ours on
the staged grid, each on other slice views, with all other inputs the same:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Iteration
     - Views of the 09:28 slice (staged)
     - Views of the current slice
     - Views of the slice at 840a011
   * - 60
     - 0.3475, 2.296683e+05
     - 0.3475, 2.296683e+05
     - 0.3475, 2.296683e+05
   * - 80
     - 0.4720, 4.811617e+05
     - 0.4699, 4.804479e+05
     - 0.4710, 4.781763e+05
   * - 240
     - 0.1188, 4.851957e+05
     - 0.1217, 5.466913e+05
     - 0.1161, 5.437975e+05

Each entry gives the overflow and the weighted HPWL in um. The run on the
current views gave exactly the DEF of the clean builds (97b7601efbd2), and
the same DEF again when it was run a second time, so the placer repeats at a
fixed thread count. The
views of the 09:28 slice no longer exist. A slice built at 840a011 does not
match the 09:28 log (extraction ``func slow setup 20.3``), so the tree then
held changes that were never committed, and the staged placement itself
could not be repeated.

The other inputs of global placement were also compared. Both runs used 4
threads, ``SIGNOFF_MODE=flow`` and relative paths under ``build/``, and the
staged stamps hold the same hashes of the SDC, the scripts and
``tools/tools.mk`` (and so the wire values) as the clean builds. The replay
above ran in another folder with absolute paths and gave the clean builds'
DEF, so folder and paths do not reach the placement.

Fix
---

``flow/top.mk`` now hashes the slice's LEF and slow Liberty into the stamp of
every stage that sources ``design.tcl``, and makes the views prerequisites
of those stamps. It was checked on copies of a finished build, with only the
slow Liberty replaced by the one of the 840a011 slice:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Makefile
     - Stages redone by make place-top
     - Global placement DEF
   * - before the fix (b847066)
     - floorplan
     - 97b7601efbd2 (stale)
   * - after the fix
     - floorplan, grid, global and detailed placement
     - ae325764befd (same as the replay on those views)

Two smaller changes came out of the same builds:

- The route's 8 threads were a target-specific setting, which
  ``make THREADS=4`` replaced with 4. They are now an override, so that every
  make routes at 8. Routed again from the same tree at 4 threads, the top gave
  the same DEF as at 8, so this changes no layout today.
- The GDS merge wrote the date into the library and cell headers, so two
  builds differed in 368 bytes of the slice's GDS. It now writes no dates.
  With the date fields left out of the comparison, the GDS of all builds are
  the same.

Builds
------

Each build was a ``git worktree`` of the branch at the given commit, built
with ``make -j2 THREADS=4 signoff-layouts`` in this environment (HOME=/root,
LANG=C.UTF-8). Builds A, C and E had ``build/`` as a real folder, and B, D
and F as a link to a folder of their own. A and B ran side by side, as did E
and F. C ran beside the build of the 840a011 slice, and D beside the short
placement and route runs above.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Build
     - Commit
     - Time
     - Result
   * - A, B
     - 889b5f4 (views and threads)
     - 4 min 43 s, 4 min 42 s
     - same at every stage, GDS apart
   * - C, D
     - 0eb556d (and GDS dates)
     - 3 min 56 s, 4 min 16 s
     - same at every stage
   * - E, F
     - 8f3639d (comment only)
     - 4 min 7 s, 4 min 8 s
     - same at every stage, and same as C and D

The console lines of the top's tree, route and extraction in every build are
the ones of make_signoff_1, for example::

   cts: flow slow setup -22.2 tns -75.0 hold 19.1 tns 0.0
   route: global slow setup -9.2 tns -32.6 hold 28.3 tns 0.0
   extract: func slow setup 33.1 tns 0.0 hold 27.1 tns 0.0

Checksums
---------

The first 12 digits of each file's sha256. The clean column holds for every
build A to F unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Clean builds
     - Staged (top_route_9)
   * - wqs_slice/1_synth/wqs_slice.v
     - 611f7f531f14
     - same
   * - wqs_slice/2_floorplan.def
     - 05d933a577f9
     - same
   * - wqs_slice/3_place.def
     - 84c4c38f4107
     - same
   * - wqs_slice/4_cts.def
     - ba14dbabb25e
     - same
   * - wqs_slice/5_route.def, 6_final.def
     - 730014da353a
     - same
   * - wqs_slice/6_final.v
     - d7cb8f302d42
     - same
   * - wqs_slice/6_final.spef
     - d2d07a2cb5fc
     - same
   * - wqs_slice/views/wqs_slice.lef
     - f91a29d9584e
     - same
   * - wqs_slice/views/wqs_slice_slow.lib
     - c3c1cb7b7322
     - same
   * - wqs_slice/views/wqs_slice_typical.lib
     - e41774fdefe9
     - same
   * - wqs_slice/views/wqs_slice_fast.lib
     - cb05b38f40f1
     - same
   * - wqs_slice/6_final.gds
     - c30930eb6d51 (C to F), A and B differ in dates only
     - differs in dates only
   * - wqs_top/1_synth/wqs_top.v
     - 54a85961f565
     - same
   * - wqs_top/2_1_floorplan.def
     - 47b400119f37
     - same
   * - wqs_top/2_2_grid.def
     - 3e85b027ebfe
     - same
   * - wqs_top/3_1_global_place.def
     - 97b7601efbd2
     - a3842ab0ee68
   * - wqs_top/3_2_detail_place.def
     - 28152f63471a
     - 646d32af6899
   * - wqs_top/4_cts.def
     - baedfa9b9223
     - 9728e28fb075
   * - wqs_top/5_route.def, 6_final.def
     - b25ec0ac19cf
     - 479675ef6b9d
   * - wqs_top/6_final.v
     - 80c4b36f854a
     - f35bdfef42b3
   * - wqs_top/6_final.spef
     - d9074cb9088d
     - 2da8962766fd
   * - wqs_top/6_final.gds
     - f05ad26acd81 (C to F), A and B differ in dates only
     - 5e4d1b8ed281

The .odb files of the final stages were the same in C and D, and all seven
of the top's were the same in E and F.

What was not checked
--------------------

- The hand-off database must be rebuilt: top_route_9 is not what make builds
  from this branch, and its figures (setup +41.5 ps) do not hold for the
  rebuilt top.
- The sign-off command was not run on these builds. Their console figures
  match make_signoff_1, whose top passed sign-off with setup +49.2 ps.
- The outputs of make_signoff_1 are gone, so they were compared through its
  console lines only. It ran with an empty HOME, and the builds of this
  record did not, which the matching figures suggest does not matter.
- The slice's early views (``place_views``), the reports and the pictures
  were not compared. The kit's own files are not hashed by any stamp, because
  they are installed and read only.
