Late change as an ECO on the routed slice
=========================================

The ECO flow (``make eco-slice`` and the stages after it) ran on the
frozen routed slice that the normal slice flow built, with the patched RTL of
``eco/rtl.patch``. The new netlist differs from the frozen one at 23
register inputs over the random start states. The proof against the new
netlist added the rest in seven rounds, 541 in all: the flow word (8 bits),
its write enable, the S2 status (3 bits), the REL response data (16 bits)
and the held and single bits of the 256 queues (512), which read the new
flow word. The patch rebuilds these inputs with 1,532 cells.

The first layout placed each new cell at the mean of its neighbours and
crowded the flow unit, so global routing ended with an overflow of 22,596
and detailed routing with 87,769 violations. Spreading the new cells with
the global placer around the locked cells, to a local density of 0.7, left
an overflow of 143. The incremental detailed route then ended with 47
violations in the central channel and along the top edge, which a second
route of the same nets did not clear, and extraction refused the layout
(``RCX-0577``, 57 faults). Routing every signal net again on its guides
closed with no violation, and no cell moved for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - frozen slice
     - ECO slice
   * - setup, func, slow (ps)
     - +38.7
     - +33.2
   * - hold, func, fast (ps)
     - +6.7
     - +5.7
   * - setup at placement, before repair (ps)
     - -
     - -470.1
   * - setup and hold at global route, after repair (ps)
     - -
     - +10.0 and +9.9
   * - router violations
     - 0
     - 0
   * - cells added, removed, resized
     - -
     - 1,604, 712, 0
   * - cells moved outside the cone
     - -
     - 0 of 33,657 (0.00%)

The worst setup path after the ECO runs from ``u_sched.pending_queue[6]``
to ``u_pipe.s1_same_s2``, as before the change. The cell counts and the
moves are those of ``signoff run signoff/wqs_slice_eco.toml --only
lock,design,frozen``, which passed its design and frozen checks (the lock
has no locked copy in a worktree and was not applicable). The moved-cell
target passed at 0.00%, and failed as it should on a copy with 1,214 cells
shifted by one site (3.61%). The top's run on the ECO slice passed its
design check, and its frozen check is a tool row, because the top's DEF and
the slice's abstract are unchanged byte for byte.

Not run yet: the whole sign-off of either ECO configuration (bench,
mutants, coverage, equivalence, timing, DRC and LVS), flat timing of the
top on the ECO slice, and the bench on the patched copy, whose testbench
patch is not in the tree yet.
