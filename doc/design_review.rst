Coonoor-WQS design review
=========================

The plan was reviewed before any design work, in one round, by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults they could show, each with its failing case. Rows DR1 to DR13 are
their findings, and rows R2-1 to R2-4 come from a second reading of the
plan. The plan was fixed as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - DR1
     - Queue q1 holds one item, f0. An ENQ of q1 in S2 writes
       ``next[f0] = f2`` at the same edge at which a DEQ of q1 in S1 reads
       ``next[f0]``, and the DEQ gets the old lane, a descriptor that now
       belongs to another queue. A DEQ that appends to a one-slot free list
       just ahead of an ENQ does the same to the ENQ.
     - high
     - S1 compares its next-pointer read address with the S2 write address,
       registered from S0, and takes the S2 write data on a match. The
       select is counted in the loop budget.
     - bench run latency (its forwarding sequences), pipeline model
   * - DR2
     - Core c takes two items of an ATOMIC flow and releases the first. The
       owner is cleared, and core d takes the flow while c still holds the
       second item.
     - high
     - The owner is cleared only when the release count reaches the issue
       count.
     - bench run flows, message model
   * - DR3
     - After the late change a release out of turn is dropped. Had the top
       freed its tag, the retry would get BAD_TAG and the ORDERED flow would
       never advance, and the fix would need an edit to the frozen top.
     - high
     - The top frees a tag only when its release is answered OK and keeps
       it otherwise. A second REL of a tag whose release is in flight is
       answered RETRY.
     - bench run flows, message model
   * - DR4
     - A GDEQ answers EMPTY while its group holds work. This happens one
       cycle behind an ENQ to an empty group, and on the third of three
       back-to-back GDEQs on a queue of 50 items, which the two pops still in
       flight hide from the pick.
     - high
     - One picker in S0 with a saturating count (0 to 7) and a held bit per
       queue, written from S1, with the operation in S1 folded in by
       compare.
     - bench run groups, pipeline model
   * - DR5
     - Under uniform traffic over the eight ports the block reaches only
       about 3.1 to 3.3 operations a cycle. Request FIFO heads wait at X1
       and slice response FIFO heads wait at R1.
     - high
     - None. Queues per slice at every port would cost about 9,000 top
       cells. Four a cycle is specified and measured for traffic in which
       ports 2s and 2s+1 go to slice s, and the uniform figure is specified
       and measured as well.
     - bench runs workload and uniform
   * - DR6
     - The feedthrough corridor and the eight macros in one row, with 14 um
       pin channels, need 171 to 213 um of a slice 168 um wide.
     - high
     - The banks form two facing pairs in a row and the register files two
       facing pairs stacked two high. The backs of neighbouring pairs abut,
       and the outline is fixed from the first synthesis.
     - slice floorplan run
   * - DR7
     - About 9,400 flops of FIFOs, maps and pipeline registers need about
       4,900 um2 of cells and macros, 82% of a spine 32 um wide.
     - high
     - The top area is derived from its flop count, which gives a spine of
       about 52 um and a die of about 396 x 188 um.
     - top floorplan run
   * - DR8
     - Port 3 withholds response credit. Its response blocks the response
       FIFO of slice 1, the 8-response allowance stops X1 for slice 1, and
       every port stops. The answers made by the top have nowhere to wait.
     - medium
     - X1 takes a request only with a response credit of its port reserved
       for it. The answers of the top wait in a 2-entry buffer per port.
     - bench run credit, message model
   * - DR9
     - A mesh stop that runs on through a reset of the block keeps stale
       credits. It overflows a request FIFO or never gets response credit
       back.
     - medium
     - The same reset clears the mesh-stop end of every client link, and no
       request is taken during reset or initialization.
     - bench run reset
   * - DR10
     - A weight register gated by its CFG enable keeps X through reset in a
       four-state run.
     - medium
     - Every clock gate is enabled during reset.
     - four-state simulation after reset (``make four-state``, which also
       fails on a copy whose gates are not enabled in reset), bench run
       reset
   * - DR11
     - GDEQs from cores d and e right behind the take of ATOMIC queue q1 by
       core c answer LOCKED while q2 to q4 of the same group hold work.
     - medium
     - Held ATOMIC queues, and the one being taken in S1, are masked from
       the pick.
     - bench run groups, pipeline model
   * - DR12
     - Sixteen pickers, one per group over 256 queues, cost 22,000 to 30,000
       cells on their own.
     - medium
     - One picker in S0, used for the group of the GDEQ in S0.
     - first synthesis cell count
   * - DR13
     - The 1,440 client pins need about 79 um of edge at two-track spacing on
       M5 and M7. The spine is 32 um wide, and the slices own M5 beside it.
     - medium
     - Pins on M5 within the spine and on M7 over about 140 um centred on
       it, with M6 and M7 tracks reserved over slices 2 and 3 for their
       nets.
     - top pin placement run, floorplan check of pin sides
   * - R2-1
     - Just after reset a mesh stop returned response credits while the top
       logic was still held in reset by its reset registers, and the credits
       were lost.
     - medium
     - A mesh stop returns response credits only after it has received its
       first request credit.
     - bench run credit (earliest permitted credit, one- and five-entry
       buffers)
   * - R2-2
     - Three answers of the top for one port meet slice responses at R1, and
       the 2-entry answer buffer overflows.
     - high
     - X1 takes a request from a port only while the answer buffer of that
       port, counting answers on their way to it, has room. R1 serves the
       buffer in its round robin.
     - bench run exhaustion
   * - R2-3
     - No rule said when weight credits refill. An ATOMIC queue that is held
       with credit left keeps a PARALLEL queue with work but no credit from
       being picked, and the group stops.
     - medium
     - When no eligible queue has credit, the credits of the group reload
       and the pick completes in the same cycle. Weights and credits reset to 1,
       and a queue of weight 0 is never picked.
     - bench run groups, pipeline model
   * - R2-4
     - A GDEQ answered EMPTY because it counted an ENQ ahead of it as work,
       and that ENQ was refused FULL.
     - medium
     - An ENQ in S1 counts as work only if it gets a descriptor slot, judged
       on the free count with the S2 operation included.
     - bench run groups, pipeline model

The reviewers also recomputed these and found them sound: the macro areas
against the LEF sizes of the kit, the word packing, 512 tags in four 64x64
macros, the 128-cycle initialization, 8-bit sequence counts against 128 tags
per slice, the 8-response allowance against a 7-cycle loop, the 9-cycle
dequeue latency, the 785, 578 and 523 ps budgets, the two-cycle fabric
crossing in both slice contexts, 130 feedthrough nets against 312 M5 tracks,
the link pin count and the split of the IR drop into 2% and 1%.

A later change to the architecture is reviewed the same way before it is
made.

Findings from the flow
----------------------

One fault of the plan was found by a flow run rather than by the review. The
fix changes the slice floorplan, and it has not yet had a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - F1
     - The four register files stacked two high form a wall from 18 um
       above the slice's south edge to its north edge. Every net between the
       banks and scheduler on the west and the pipeline and links on the
       east crosses in the 17 um below it, where 735 tracks meet 751 nets
       and the 840 or so pins of the files. The first route left 21,122
       router markers and 6,068 shorts.
     - high
     - The register files stand in one row along the north edge, the
       next-pointer files facing each other and queue state facing flow
       state. A run-time copy of the register file's LEF ends its M4 supply
       stripes 40 nm earlier, since the kit's stripes end 24 nm from the
       signal pins against 40 nm of M4 spacing.
     - slice route runs and the slice's whole sign-off run
