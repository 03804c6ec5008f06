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
       and the outline is fixed from the first synthesis. The register
       files were later changed to one row, see F1.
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
fix changes the slice floorplan, and it was reviewed with the other
floorplan changes (rows FP1 to FP8).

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

Reviews of the floorplan changes and of the late change
-------------------------------------------------------

Two later changes were reviewed the same way, each by one reviewer who had
no part in the change and was given only the requirements and the
documents of the change. Each worked concrete cases through it and
reported only faults that could be shown.

The first review covered the changed floorplan: the register files in one
row, the top's core to within a row of the die edge with buffer bands over
the fabric pins, and the redrawn M5 to M8 grid. Its findings are rows FP1
to FP8. Every one of them was a fault of the documents, and the layout
meets the requirements as built.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - FP1
     - Top floorplan put the client pin windows 4.32 um east of the
       spine's centre (M5 at 180.0 to 242.5 um, M7 at 141.3 to 281.2 um, ``clk``
       at 211.26 um), while the spine runs from 174.528 to 239.328 um (centre
       206.928 um).
     - high
     - The layout was right and the figures were stale. The document now gives
       the pins measured in the DEF of top_route_9: 608 M5 pins at 175.644 to
       238.188 um, 832 M7 pins at 137.040 to 276.816 um, the 43 clock, reset and
       scan pins at 204.924 to 208.956 um, and ``clk`` at 206.940 um.
     - top pin placement run. The floorplan check of pin sides covers the
       slice's pins only and does not check the top's window centre.
   * - FP2
     - The specification's slice port budgets still gave 580 ps for the
       fabric pins and 500 ps for the scan pins, against 620 and 750 ps in Slice
       outline and budgets and in the constraints.
     - medium
     - The specification gives no figures there and cites Slice outline and
       budgets, section "Port budgets".
     - the port limits of the slice's sign-off
   * - FP3
     - After the late change a release that clears the owner is folded
       into the S0 pick from S1, so a path runs from the flow-state macro output
       through the forward selects, the count compare, the held-bit fold and the
       picker to the address pins. Its budget is 1111 - 33 - 240 - 53 = 785 ps,
       not the 1025 ps that the budget table gave for the pick.
     - medium
     - The budget table has a row for this path at 785 ps. The specification
       states that the late change adds its compare to the path and that every
       forwarded and held value is gated by the drop. In the frozen slice the
       fold takes the clear from a stored bit, and the routed slice has no timed
       path from the flow-state macro to the address pins.
     - the whole-slice setup check of sign-off at SS, and the late change's
       re-sign-off
   * - FP4
     - The hold and load figures of the top's fabric ports were not
       stated (minimum input and output delay, driving cell, load).
     - medium
     - Slice outline and budgets, section "Top fabric ports", gives 555 ps
       maximum and 0 minimum in functional mode, 500 ps in shift,
       ``BUFx4_ASAP7_75t_L`` and 10 fF, and the flat hold at FF across the slices'
       edges (26.2 ps on the fabric inputs, 30.5 ps on the outputs). That flat run
       (flat_timing_2) had the bands and port buffers placed, since they came in
       with top_route_5.
     - top sign-off hold at FF, flat timing run flat_timing_2
   * - FP5
     - The IR split could not be checked at the register-file row. The
       documents gave neither the slice's M5 strap width and pitch, nor how the
       straps join the register files' M4 bars, nor the voltage of the
       percentages, and the M8 and M9 resistances had no units.
     - medium
     - Slice outline and budgets, section "Power grid", gives the slice's grid
       (0.12 um M5 straps in VDD and VSS pairs every 2.7 um, over the macros too,
       with an M4 to M5 via at each crossing with a macro's M4 bar). The
       percentages are of 0.70 V. The M8 and M9 figures are 8.4e-3 and 8.9e-3 kohm
       per um (0.34 and 0.36 ohm per square), and the sign-off's IR run takes
       0.401 ohm per square. The slice's own IR run feeds its grid over its M5
       pins.
     - the IR check of each level's sign-off (0.48% in the slice, 1.53% in the
       top)
   * - FP6
     - The fabric buffer bands (y = 0.27 to 3.78 um) lie 0.54 um from
       the slices, inside the 2 um row keep-out from every macro and slice.
     - low
     - The keep-out now states the exception and its reason. The band rows
       hold the fabric ports' buffers, which must stand at the pins.
     - top floorplan run
   * - FP7
     - "Client tracks over slices 2 and 3 are kept without blockages"
       was untrue. Every crossing of an M8 strap with a slice's M5 strap has a
       stacked via with an M6 and an M7 pad.
     - low
     - The text is corrected. Over ``u_slice3`` there are 2,457 stacked vias,
       each with an M6 and an M7 pad. top_route_9 had no congested gcell after
       global routing and no router violation. Its log gives no overflow per
       layer.
     - top route run top_route_9
   * - FP8
     - No figure was given for the room beside ``slice_flow``, and the
       0.048 um M4 grid of the macro edges was not tied to core or die
       coordinates.
     - low
     - Slice outline and budgets gives the free row area around the flow
       unit's cells (60.5 um2 in their bounding box, 198.7 um2 with 5 um around
       it) and states that the grid counts from the die's lower-left corner.
     - measured on the routed slice; no check covers either figure

The second review covered the late change. Rows LC1 to LC8 apply to the
patched copy of the design, which carries the fixes and the tests named
here. The frozen design is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - LC1
     - A mode write between issue and release drops old releases for
       good. An ORDERED item with sequence 5 is out, a mode write to PARALLEL
       clears the counts, and its REL compares 5 with 0, gets status 7 and keeps
       the tag, since PARALLEL never advances. With ATOMIC written again to
       ATOMIC, a stale item passes (0 = 0) and clears the new owner.
     - high
     - The check applies only when the item's mode at dequeue, carried with
       its tag, is ORDERED or ATOMIC and equals the flow's current forwarded mode.
       Otherwise there is no check, as before the change. The interface allows a
       mode write only on a drained flow, every item dequeued from it released
       OK, and states that the ATOMIC to ATOMIC case with stale items is outside
       the rules and has an undefined outcome. Stale items of another mode
       still advance the count as their mode at dequeue says, so a mode write
       on a flow that was not drained can still leave the new items' releases
       dropped for good.
     - ECO bench run late_change (the PARALLEL case answered OK with its tag
       freed, stale ORDERED to ATOMIC and ATOMIC to ORDERED items passing),
       pipeline model in its late-change variant
   * - LC2
     - A PARALLEL item is out (sequence 0) while the flow is set to
       ORDERED and its release count reaches 1. Its release would be dropped.
     - high
     - Covered by LC1: the mode at dequeue differs from the current mode, so
       there is no check and no advance. The specification states that the
       item's mode at dequeue decides whether the check applies, together with
       the current mode, and whether the count advances.
     - ECO bench run late_change (this case, and a PARALLEL REL on a PARALLEL
       flow), pipeline model in its late-change variant
   * - LC3
     - Two RELs of one flow close together compare against a stale
       release count, including after the first was dropped.
     - high
     - The compare uses the forwarded release count, the same value that the
       count update uses. A dropped REL forwards its word with the count
       unchanged.
     - ECO bench run late_change (two RELs of one flow 0 to 3 cycles apart, in
       order, out of order, the first dropped and then the right one, and mixed
       with a DEQ of the same flow), pipeline model in its late-change variant
   * - LC4
     - The compare adds logic to the forwarding path of the flow
       word.
     - medium
     - No structural change. The flow-state loop is not the next-pointer loop,
       and the re-sign-off of the patched database records the worst path through
       the compare.
     - ECO re-sign-off
   * - LC5
     - One slow item of an ORDERED or ATOMIC flow makes every later
       release of the flow a drop that keeps its tag. After 128 held tags every
       DEQ and GDEQ of the slice is answered RETRY.
     - medium
     - None in the RTL. The interface states the software rule: release in
       dequeue order within a flow and bound the items in flight per flow,
       because the tags are shared by the whole slice.
     - ECO bench run late_change (seq 0 held while more items are taken and
       released out of order, RETRY once the tags run out, and every tag back
       after seq 0 and the rest are released in order)
   * - LC6
     - Software cannot tell from a dropped release when its turn
       comes.
     - medium
     - A BAD_SEQ response carries the REL's sequence and the flow's current
       release count, not advanced, in the fields of an OK release (data[7:0] and
       data[15:8]). The interface documents this and the rule: release in dequeue
       order, never block on a dropped REL, and send it again after the earlier
       item is released.
     - ECO bench run late_change (the fields of a status 7 response)
   * - LC7
     - The interface text did not match the change: status 7 had no
       name, the ORDERED row allowed releases in any order, and the row for one
       tag with two RELs did not cover a drop.
     - low
     - Status 7 is named BAD_SEQ with its meaning. BAD_TAG (tag not held, or
       held by another core) comes before BAD_SEQ. The ORDERED row is changed,
       and the row for one tag with two RELs says that after BAD_SEQ the tag stays
       held and a REL sent again is checked again.
     - ECO bench run late_change (a REL from the wrong core with a wrong
       sequence gets BAD_TAG)
   * - LC8
     - A GDEQ right after a dropped REL of an owned ATOMIC queue must
       still see the queue held.
     - low
     - The held bit is computed from the gated new flow word, so it follows the
       drop and the owner is unchanged.
     - ECO bench run late_change (such a GDEQ does not pick the queue and gets
       LOCKED or another queue), pipeline model in its late-change variant

The reviewer also found these sound: an ORDERED drop keeps the count and
the tag and passes when sent again, an ATOMIC drop keeps the owner, the
sequence wraps at 256 with 8-bit equality and at most 128 items in flight
per slice, the top needs no change because it keeps the tag on any answer
but OK, reset clears every count, the GDEQ credits are untouched, and the
status fits its 3 bits with no pin change.

Review of the bump-fed power grid
---------------------------------

The grid of release 1.1 was reviewed before its first layout by one
reviewer who had no part in it and was given the requirements, the grid's
derivation and the top floorplan. The reviewer worked the drop from the
nearest and farthest bumps to a band row, an in-flight macro and a slice
pin, the tracks that the new stacked vias take, and the M8 and M9 pitches
against the slices' pins and the bump sites. Rows PG1 to PG13 are the
findings. None of them changed the grid, and the documents were corrected.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - PG1
     - The slice's local drop left out the 4.0 ohm stacked via that the
       derivation itself lists. A pin with vias 0.54 um above and 1.62 um
       below its middle drops 5.3 mV over the two nearest paths and 4.5 mV
       over all 39 vias of the pin, not 2.2 mV, and the 1.0 grid dropped 6.0
       and 7.8 mV, not 5.3 mV. The estimated local drops, 5.1 and 5.4 mV,
       were above the 0.7% share.
     - medium
     - The derivation counts the via and shares the budget as 6 mV local,
       5 mV spreading and 3 mV margin. The via is now most of the slice's
       local drop, and more cuts would need M6 and M7 pads wider than the
       rules allow.
     - grid_8, top_grid_check_1, top_signoff_8
   * - PG2
     - The spreading estimate exceeded its own 5 mV share: 2.0 + 3.5 =
       5.5 mV at h = 11 um, and 6.2 to 6.6 mV at h = 13.9 um and 15 mA. The
       25 um run along a line does not hold at the slices' outer ends (about
       39 um from the last bump column, fed from one side), at the in-flight
       macros (18.6 to 21.4 um from the VSS bump rows) or at the south-east
       band (30.5 um from a VDD bump).
     - medium
     - The derivation gives the hand figure as an upper bound, names the
       worst cases, and rests the budget on the measured difference between
       the two feeds (3.6 mV on VDD, 4.1 mV on VSS).
     - grid_8, top_grid_check_1, top_signoff_8
   * - PG3
     - The load table gave each in-flight macro 8.0 mW and 0.60 mA a bar,
       while the specification counts each memory as 3 mW.
     - medium
     - No change. The analysis adds the limits' 3 mW to each macro's Liberty
       power (5.0 mW at the workload), so it loads 8.0 mW, and the grid is
       sized for what sign-off loads. The derivation says so.
     - top_signoff_8 (power/instances.tsv)
   * - PG4
     - The slow-corner current was left as a placeholder, so the claim that
       the typical corner sizes the grid had no support.
     - medium
     - Filled in from top_power_ss and slice_power_ss. The slow corner
       draws more current than the typical one, so the derivation sizes the
       grid on the typical load that sign-off judges and gives what the slow
       corner would read.
     - top_power_ss, slice_power_ss
   * - PG5
     - The routing evidence predated the grid: 2,457 stacked vias over a
       slice is the 4.32 um grid; the new one has 4,914, and the clean
       route of top_route_9 does not cover it.
     - medium
     - The floorplan gives the new count and the global route, congestion
       and timing of the new layout against release 1.0.
     - top_grid_1
   * - PG6
     - The release 1.0 drop was given as 3.05% and 3.11% in the
       specification and as 3.13% and 3.19% in the floorplan.
     - low
     - The first is the sign-off run, the second the estimate of it, and the
       floorplan now says so.
     - top_ir_bumps_50, grid_1
   * - PG7
     - The band rows were described as 0.27 to 3.78 um, 0.54 um from the
       slice; the full rows end at 2.16 um.
     - low
     - Corrected: seven full rows up to 2.16 um and short stubs at the die
       edge up to 3.78 um.
     - none; a document fault
   * - PG8
     - The core was given as the die less 0.27 um on each side
       (413.748 um wide); it runs from x = 1.512 to 412.344 um.
     - low
     - Corrected to 410.832 x 191.7 um.
     - none; a document fault
   * - PG9
     - The floorplan said rows keep 2 um from every slice, but the spine
       rows reach the east edge of ``u_slice0`` and stop 0.024 um short of
       ``u_slice1``.
     - low
     - Corrected: the 2 um keep-out holds for the in-flight macros only. The
       layout is unchanged, since the slices block M1 to M5 over their area
       and placement and routing are clean.
     - none; a document fault
   * - PG10
     - The outermost M8 straps (0.25 to 0.83 um and up to 191.99 um) pass
       the core's edges at 0.27 and 191.97 um.
     - low
     - None needed. The straps extend to the die, which they stay inside,
       and pdngen drew them whole.
     - grid check of top_grid_check_1
   * - PG11
     - The estimate with 4.4 um M9 straps is not a legal grid, since M9.W.5
       fails any shape wider than 4 um.
     - low
     - The estimates table marks it. The grid uses 3.8 um.
     - top_signoff_8 (drc)
   * - PG12
     - The stacked via pads were given as 600 nm in the section on pins and
       0.58 um in the section on the grid.
     - low
     - The section on pins now gives the new pads and counts.
     - none; a document fault
   * - PG13
     - The rail between the new band straps is about 12.6 um, not 12.4 um,
       so its drop falls 3.7 times, not 4.
     - low
     - Corrected.
     - grid_8

The reviewer also found these sound: every VDD and VSS pad covers two whole
straps of its own net, the bumps nearest the die edges included, and every
pad lies inside the die; the M8 and M9 widths and spacings against the
technology LEF and the deck; both rows of slices see the same M8 straps,
with vias 0.54 and 1.62 um from each pin's middle on both rails; the pins'
ends clear the M8 straps by 0.24 um, so every stacked via is whole; no new
via stands in the channel, and the band straps lie outside the fabric pins;
the load table, the sheet and via resistances, the 165 V8 cuts and the
spine's rail drop.

Review of the top's clock tree for hold
---------------------------------------

The tree of release 1.2 was reviewed by one reviewer who had no part in it
and was given the requirements, the section Clock tree of the top
floorplan, the clock section of the integration notes, the CTS script and
the top's constraints, with the arrivals and budgets of the trial runs. The
review ran after the first routed trial of the tree (top_tree_12), not
before it. The reviewer worked the port-skew window at both corners and in
flat timing, the client input budget at the latest port register, the
memory paths, the slices' fabric and link budgets and the slice balance.
Rows CK1 to CK6 are the findings. None of them changed the layout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - CK1
     - The slice balance is made at SS, but a slice's own tree is
       relatively slower at FF, so the slices end up 5 ps after the top's
       mean at FF, against 8 ps before it in 1.1. The fabric inputs, which
       have a minimum delay of 0 and are held out of repair, lose that
       margin.
     - medium
     - No change. Balancing the slices earlier gives the hold back to the
       slices' link outputs, which then need hold buffers again (733 in
       1.1 against 444). The fabric inputs keep 8.1 ps of hold at FF in
       flat timing and sign-off, and flat timing fails on any negative
       slack. The floorplan now gives both corners.
     - flat_timing_9, top_signoff_10
   * - CK2
     - The memories' clock was described as one stage ahead of the
       registers; the buffer is fed two stages up and runs 46 ps ahead at
       SS, and the setup figure given was from another tree.
     - low
     - The floorplan and the script now say two stages, 48 ps at SS and
       27 ps at FF on the routed top, and 175 ps of setup at SS, marked as
       an estimate.
     - top_hold_1
   * - CK3
     - The client budget was argued at the port registers' mean, but they
       spread over about 20 ps, and the latest is still after the mean,
       where the pull gains less.
     - low
     - The floorplan now states the budget at the latest register and why a
       few bits keep one hold buffer (90 in all).
     - top_hold_1
   * - CK4
     - The run record that the floorplan cites did not exist yet.
     - low
     - Written, with the run table's rows.
     - ``runs/top_hold_buffers.rst``
   * - CK5
     - The integration notes still gave the arrivals of the old tree.
     - low
     - Updated from the routed top of this release, at every corner.
     - top_hold_1
   * - CK6
     - The 1.1 figures quoted beside the new ones came from different
       stages and parasitics, so the change in the slices' offset could not
       be read from them.
     - low
     - Both trees are now measured by the same script on the routed,
       extracted layout, one corner a session.
     - top_hold_1, top_hold_0

The reviewer also found these sound: every port register within the
window at both corners and in flat timing; the top's mean against its
three register groups; the client input setup with the delay cell (about
97 ps at SS) and its load; memory input and output hold and setup; the
slices' fabric, link and scan budgets, for the ECO slice too; the new clock
buffers kept out of repair, the delay cells LVT, and the fabric nets still
held out of repair.

Review of the ECO's incremental route
-------------------------------------

For release 1.3 the ECO routes only the nets that it touches and keeps the
wires of the others. One reviewer who had no part in the work was given the
record of the incremental route as it stood (``runs/wqs_slice_eco_3.rst``),
the proposed fix and the requirements, before the first routed trial. Rows
ER1 to ER8 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - ER1
     - A touched net that keeps its wire still runs to pins that left it.
       Of the 1,505 frozen nets that the ECO touches, 1,325 lose a pin, and
       52 of those pins now belong to other nets, so a kept wire would short
       to them or end in the open.
     - high
     - Trials first kept the wires only of nets that gained pins. The
       global route takes off the parts of a kept wire that its new route
       does not use (360 nets on the chosen run), so every touched net now
       keeps its wire. The router's wiring check finds no dead end, open or
       ring, and extraction, which stops on shorts and opens, is clean.
     - eco_route_6 (wiring check 0 faults, extraction clean), ECO sign-off
       (LVS, DRC)
   * - ER2
     - Padding the new cells does not reach the overflow in the top row,
       which comes from the ECO's timing repair. Inverter pairs 61 to 63 um
       apart run along the north edge.
     - high
     - Padding stays, for the channel beside ``u_bank3`` (15 to 8 overflowed
       edges). The north-row nets are touched nets, and the untouched nets
       give way last in detailed routing, so the overflow ends without a
       marker. Repair without pin swaps, which keeps the cones, was tried and
       cost 76 ps of setup at global route.
     - eco_global_2 (pad 2), eco_global_4 (no pin swaps)
   * - ER3
     - Ripping up the nets named in markers would edit the supply grid
       (a marker names VSS) and clock leaves (``clknet_leaf_3_clk``).
     - high
     - No marker's nets are ripped up by the stage. Clock nets are given
       way last with the other untouched nets, and the routed slice is timed
       with its clock tree extracted.
     - ECO sign-off (timing, clock checks)
   * - ER4
     - Nothing bounded the moves of untouched nets, and the stage wrote a
       database and ended without error with 49 violations.
     - high
     - The stage now fails on any violation left, and ``make eco-rerouted``
       names every untouched net whose wire changed and fails over 3%, also
       seen to fail on a copy with 5% of them moved.
     - ``make eco-rerouted``, ``make signoff``
   * - ER5
     - Giving about 28,000 untouched nets to the router as nets routed first
       could change their layers and spacing.
     - medium
     - Measured: the untouched nets that changed fell from 2,083 to 1,017
       with them given way last, on the same global route.
     - eco_route_2 against eco_route_1
   * - ER6
     - No step of the fix closed timing, which stood at -21.6 ps at global
       route.
     - high
     - Timing is judged on the extracted layout, and the stage repairs the
       routed, extracted layout with the frozen cells and untouched nets
       held, then routes the nets that the repair changed. Up to
       release_1_3 that repair still timed the global routes, because the
       extracted wires reach the timer only as a SPEF read back, and two
       slew misses on moved untouched nets got through to sign-off. The
       stage now reads its SPEF back and lets design repair buffer an
       untouched net that breaks a limit.
     - eco_route_11, eco_route_18, ECO sign-off
   * - ER7
     - The trial switches were read from the environment and not stamped, so
       a changed setting would not rebuild the layout.
     - low
     - The chosen settings are fixed in the script, which the stamp hashes.
     - ``flow/eco.mk``
   * - ER8
     - Three figures of the record did not match the logs (the overflowed
       edges, the route's run time, the height of the top gcell row).
     - low
     - Corrected.
     - ``runs/wqs_slice_eco_3.rst``

The reviewer found sound the counts of frozen, touched and removed nets,
that no frozen cell moved or changed its master in the incremental route,
and that the thread count is pinned.

Review of the M8 grid for the deck's spacing
--------------------------------------------

Release 1.4 spaces the top's M8 straps 1.04 um apart, so that the deck's
M8.S.8 (1 um beside any M8 edge of 1 um or more) finds nothing. One
reviewer who had no part in the grid was given the requirements, the record
of the grid it replaces (``runs/top_grid_bumps.rst`` and Top floorplan,
section Power grid), the M8 of release 1.3 as measured from its layout with
its 177 markers, and the proposed M8. The top's flow reaches a routed
layout in about five minutes, and the first routed trial (top_grid_a) was
started before the review rather than after it. Rows MG1 to MG6 are the
findings, and each is answered by a measurement on that trial. None of them
changed the grid.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - MG1
     - The proposal underestimated the slices' local drop. With the
       derivation's own chain (M5 3.86 ohm/um, 4.03 ohm a stacked via), vias
       0.81 and 2.43 um from the pin's middle every 3.24 um give 4.21 ohm,
       or 5.85 mV at 1.39 mA, not 3.3 ohm, and the proposal's own figures
       put VSS at about 1.58%. The east end of ``u_slice1`` is fed over
       39 um of M8 alone, so its spreading part grows with the M8 sheet.
     - medium
     - Measured rather than estimated. The top reads 1.474% on VDD at
       ``u_slice1`` and 1.615% on VSS at ``u_inflight3``, within the 2%
       share. Split by layer at ``u_slice1``, M5 takes 2.48 mV (1.37 in
       1.3), the stacked vias 3.05 (2.87) and M8 1.31 (0.94).
     - top_grid_check_a, drop_split_a, top_signoff_11
   * - MG2
     - The in-flight macros lose more stacked vias than a third. Over
       ``u_inflight3`` each VSS M5 strap meets 8 VSS straps (24 vias against
       39), the VSS strap at y 69.39 um misses the macro's top edge at
       69.04 um, and the top M4 bar is 2.63 um from its nearest via.
     - medium
     - No change. The macro's worst point rises from 9.17 to 11.31 mV on
       VSS, which is the top's worst, with 0.39 points left of the share.
       The largest part is M9 (4.03 mV, the distance to the VSS bump row),
       which no M8 change moves. Extending the macros' M5 straps into their
       halo would need straps outside the macro grid.
     - top_grid_check_a, drop_split_a
   * - MG3
     - Each band keeps only one rail's M8 strap over its rows. The south
       band (rows 0.27 to 2.16 um) has VSS at 1.35 um and VDD at 2.97 um,
       and the north band VDD at 190.89 and VSS at 189.27 um, so one rail
       climbs 2.4 to 2.7 um of M5 from its rows.
     - low
     - No change. The band's worst points read 7.12 mV on VDD and 6.88 mV
       on VSS (5.59 and 6.17 in 1.3), and the rise is in M8 (2.91 mV
       against 2.02), not in M5.
     - top_grid_check_a, drop_split_a
   * - MG4
     - More than the grid script changes. The slice's feed table lists the
       top's stacked vias, so it must be written again, the slice's and the
       ECO slice's IR runs redone, and the floorplan notes corrected.
     - low
     - The tables were written again by ``make update-power-tables`` (1,638
       feed points a rail, 2,457 before), both slices' IR judged on them,
       and the documents changed with the grid.
     - slice_ir_a, top_signoff_11, release run
   * - MG5
     - Estimates fed at boxes 1 um long can miss a strap, since the new gaps
       are 1.04 um: 16 of the 128 VSS points of such a table would touch no
       strap.
     - low
     - The split by layer feeds each bump point as a box of the M9 strap's
       width, 3.8 um square, as sign-off's table does, and its drop as laid
       out equals sign-off's on the same layout (10.32 and 11.31 mV).
     - drop_split_a against top_grid_check_a
   * - MG6
     - The straps' edges fall 0.02 um inside the edges of the slices and the
       macro halos, which could leave partial vias if the grid cuts M5
       there.
     - low
     - The grid stage reports no partial via (no PDN-0195), and every M8
       via landing lies inside its strap.
     - top_grid_a (grid log, ``make m8-table-top``)

The reviewer found sound every M8 gap (1.04 um between straps, 1.06 um to
the die's edges), that no strap half-covers a slice pin's end or a macro's
M5 strap, that both rows of slices and the mirrored slices see vias of both
rails 0.81 um from the pins' middle, that the via arrays and so M6.W.2,
M7.W.2 and the V7 and V8 enclosures are unchanged, and that no uniform
pattern of 0.58 um straps under the same rule gives a lower local drop.
