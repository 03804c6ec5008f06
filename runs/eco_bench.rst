Late change bench
=================

The late change drops a REL whose sequence differs from the release count
of its flow and answers it BAD_SEQ (status 7). The frozen bench is left as
it is, and ``eco/tb.patch`` carries the bench side of the change for the
patched copy that the ECO builds under ``build/``.

Bench patch
-----------

- The reference model answers BAD_SEQ when the item's mode at dequeue is
  ORDERED or ATOMIC and equals the flow's current mode, and the sequence
  differs from the release count. A dropped release changes no count, owner
  or tag, and its answer carries the sequence and the current count. The
  core check of the slice comes first, so a wrong-core REL stays BAD_TAG.
- The bench's own releases follow the software rule. ``push_releases``
  sends each flow's items in turn, the generators prefer an item whose turn
  has come, and a dropped release goes behind the core's other tags.
- Existing runs that broke the new rules were changed. The ``flows`` run
  now expects BAD_SEQ for its releases out of turn and sends them again.
  Its mode-write case and the ``sweep`` mode writes write PARALLEL instead
  of ATOMIC, because a same-mode write with items out is undefined now.
- New cases are in ``tb/wqs_tb_late.svh``, one task per finding of the
  design review on the late change (LC1 to LC8, LC4 aside, which is a timing
  matter) and one per counterexample of the pipeline model's late bad
  variants (``check_forwarded_count``, ``drop_keeps_count``,
  ``check_in_dequeue_mode``).

The new cases can be run alone as ``+test=late_change`` and
``+test=drop_retry``. The sign-off command's bench allows at most 12 runs
and the design descriptions already list 12, so the patched ``flows`` run
also runs both after its own cases, and the run lists need no change. A
scratch configuration with an ``[[extra_bench]]`` entry showed that the
bench check runs only the design's own list (15 items, the 12 runs and
three pin checks), so an extra bench would not carry them.

What ran
--------

Every sign-off run used a scratch configuration under the build folder that
names the macro models only, from the root of a copied tree.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Tree
     - Command
     - Result
   * - frozen (b847066), frozen bench
     - ``--only design,bench``
     - design and bench PASS, 12 runs
   * - frozen RTL, patched bench
     - Verilator, runs ``late_change`` and ``drop_retry``
     - both BENCH FAIL (10 errors each), as expected before the RTL patch
   * - frozen RTL with ``eco/rtl.patch`` and the patched bench
     - ``--only design,bench``
     - design and bench PASS, 12 runs, 44 s
   * - same
     - the sign-off build, runs ``late_change`` and ``drop_retry`` alone
     - both BENCH PASS (3,693 and 6,464 cycles)
   * - same
     - ``--only bench,mutants,coverage -j 4`` at the top
     - all PASS, see below
   * - same
     - ``--only bench,mutants,coverage -j 4`` at the slice
     - all PASS, see below

The RTL patch was applied as found in the other engineer's worktree at
16:29 (not yet committed there, SHA-256 ``ab4cbc90e56f9d2b``). Its content
was not read.

Mutants and coverage
--------------------

At the top level, on the bench patch of 0ac306f (274cfb9 changes only two
comments) (the first version,
d64bc8d, gave the same counts in 463 s):

::

   PASS  bench        15 of 15 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 537 s
         note: survivor 17 (all): rtl/common/wqs_rf_128x64.v:13: u_slice2.u_list.next_read_enable[0] stuck at 1 at pin ren_in of u_slice2.u_next0.u_macro

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Frozen sign-off
     - ECO copy
   * - general draw
     - 29 of 30
     - 29 of 30
   * - control draw
     - 20 of 20
     - 20 of 20
   * - lines
     - 476 of 476
     - 476 of 476
   * - branches
     - 226 of 226
     - 228 of 228

The survivor is the one of the frozen sign-off. A next-pointer read enable
stuck at 1 only reads while the read data is unused, so no output shows it
and no test was added. Three of the 50 drawn mutants fell in
``slice_flow``, and all three were caught.

At the slice level, tested where the four slices stand in the top's bench,
the same patch gave 29 of 30 and 20 of 20 mutants caught (212 s), and 267 of
267 lines and 160 of 160 branches covered. Two of the drawn mutants fell in
``slice_flow``, both caught. The survivor is again that of the frozen
sign-off::

   note: survivor 6 (all): rtl/slice/slice_feed.v:32: u_feed.fabric_n_credit inverted

The fabric credit crosses a south slice and then a north slice, and the
mutant inverts it in both, so the two inversions cancel at the top's pins.
Only the wire between the slices differs, which the bench cannot see from
the pins, so no test was added.

Before the RTL patch existed, the bench was checked against a throwaway
change in a scratch copy (never committed) and against four faults in it.
Each was caught by ``late_change`` and by the patched ``flows``, and
``drop_retry`` caught the second.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault in the scratch change
     - Errors in ``late_change``
   * - compare with the release count from the macro, not the forwarded one
     - 10
   * - advance the count and clear the owner on a drop
     - 10
   * - judge a release across a mode write
     - 10
   * - BAD_SEQ before BAD_TAG
     - 6

Not checked
-----------

- Gate-level simulation of the ECO netlists was not run.
- The committed ECO configuration of the other engineer was not used.
- Of the model's known-bad variants only the three new late ones were run
  (each gave a counterexample). The message model was not changed and was
  not run again.
