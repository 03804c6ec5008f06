ECO on the rebuilt frozen slice
===============================

The ECO was run again on the rebuilt frozen slice, with its scan chains
restitched by clock leaf and more hold and design repair. Its sign-off failed
equivalence at 103 register inputs (``u_pipe.s2_status[1]`` and the held and
single bits of about 50 queues), failed every gate-level bench run, and
reported a slew of 0.54 ns at ``u_pipe._1611_``. Two builds of the same
commit also gave different final DEF files.

Cause
-----

The patch took nets of the synthesized frozen netlist by name wherever their
values matched the new netlist, and the proof compared the synthesized frozen
netlist with the patch applied. Repair, hold buffers and the scan restitch
renamed or split many of those nets in the routed database, so the same name
now carried another function there, and nothing checked the patch on the
routed netlist. Proving the routed ECO netlist of the main build against the
new synthesis reproduced the fault: 103 register inputs, the same as the
sign-off.

The two builds differed in the patch already. The first proof round was
identical in both, but the equivalence check lists a different subset of the
failing points on each run, even on the same inputs and at one thread (69
and 73 points in two runs of one job). The rounds that followed, and the
cones rebuilt for inputs that failed twice, then depended on that subset.

Fix
---

- The patch now reuses nets of the routed netlist by their routed names, and
  the routed netlist with the patch applied is proved against the new one,
  with the scan enable held low and the scan outputs left out.
- The rounds that find the changed register inputs rebuild every cone whole,
  so each listed point is a register input that truly differs, and the last
  set is the same in every run. The same inputs are then rebuilt on shared
  routed nets, and that smaller patch is taken only if it proves too.
- Design repair runs on the new cones and on the nets whose pins changed,
  with every other cell and net kept as it is.

Results
-------

The unpatched routed slice proves equal to its synthesis under the same
proof. The cone search ended after seven rounds at 541 register inputs, and
the patch on shared nets proved, with 1,462 cells. Design repair added 45
buffers on 12 nets.

``signoff run signoff/wqs_slice_eco.toml --only equiv,gatesim,electrical``
gave the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - before
     - after
   * - equiv
     - FAIL, 103 register inputs
     - PASS, 6 of 6
   * - gatesim
     - FAIL, every bench run
     - PASS, 24 of 24
   * - electrical
     - FAIL, slew 0.54 ns
     - PASS, 13 of 13

The moved-cell target passed at 0 of 32,419 cell instances outside the cone
(0.00%), and failed as it should on a copy with 1,165 cells shifted. No
frozen cell changed its master. Extraction reported setup +24.4 ps at the
slow corner and hold +9.6 ps at the fast one, though the global-route
estimate inside the ECO stage had shown setup -21.6 ps (TNS -592.2 ps) at the
slow corner.

The ECO stage, from synthesis of the patched RTL to the final DEF, was run
twice at three threads, in ``build/wqs_slice_eco`` and in a second folder. The
patches were identical, and both final DEF files have the sha256
``e336f7ab7b9bb4df5f246c28693afe751440af3c73fa1a7bb6c54f9df1d6d779``.

Not run: the whole sign-off of the ECO slice and of the top on it, the slack
check, and any rerun in a clean clone. The shared-net patch is used only
because its single proof passes. If a later change makes that proof fail, the
flow takes the whole cones, which uses more cells.
