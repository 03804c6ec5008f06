Coonoor-WQS specification
=========================

Coonoor-WQS is the work-queue scheduler of a 64-core networking processor.
Cores enqueue and dequeue 64-bit work descriptors on 1,024 hardware queues
through eight mesh-stop client ports. The design is one top level,
``wqs_top``, and four instances of one hardened partition, ``wqs_slice``.
Each slice owns 256 queues and keeps them as linked lists in eight SRAM
macros. The top holds the client ports, the request and response crossbars
and the in-flight table. We build it in ASAP7 for one clock of 900 MHz
(1.111 ns) at the slow corner (SS, 0.63 V, 100 C).

Ports, request and response formats, statuses and credit rules are given
in Coonoor-WQS interface. This note gives the design behind them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - top level, partition
     - ``wqs_top``, ``wqs_slice``
   * - slice instances
     - ``u_slice0`` (north-west), ``u_slice1`` (north-east),
       ``u_slice2`` (south-west), ``u_slice3`` (south-east)
   * - clock, reset
     - ``clk``, ``rst_n`` (active low, synchronous)
   * - modes
     - ``func`` (1.111 ns), ``shift`` (scan shift, 10 ns)
   * - sizing parameter
     - ``WEIGHTED_QUEUES``, the queues per slice whose weights sit in flops
       (256 planned, 192 to 256 accepted after the first synthesis)

Slice ``s`` owns queues ``256s`` to ``256s+255`` and tags ``128s`` to
``128s+127``, so queue bits [9:8] and tag bits [8:7] both name the slice.


Operations
----------

A core sends one of five requests, and every request gets exactly one
response. Each core has at most one request outstanding, so a response is
matched to its request by the core number alone. The opcodes and statuses
are listed in Coonoor-WQS interface, sections "Operations and statuses" and
"Statuses by operation".

- ENQ appends a descriptor to a queue. It is refused FULL when the slice has
  no free descriptor slot.
- DEQ pops the head of a queue. The top gives the item a tag, which the core
  holds until it releases the item.
- GDEQ pops from one of the 16 groups of a slice, and the slice picks the
  queue by weighted round robin.
- REL releases the item of a tag. The top frees the tag when the release
  is answered OK.
- CFG writes the group and weight of a queue, or its flow mode. Only client
  port 0 may send it.


Flows and ownership
-------------------

Each queue is one flow, and its mode decides what a dequeue and a release
do.

- PARALLEL flows carry no order. Their items carry sequence number 0 and
  their counts stay at 0.
- ORDERED flows stamp each dequeued item with the issue count of the flow
  (8 bits), which then advances by one. The top keeps the stamp in the
  in-flight entry and sends it back to the slice with the release. Each
  release advances the release count of the flow.
- ATOMIC flows count as ORDERED flows do, and also have an owner. The first
  core to dequeue becomes the owner, and a DEQ from any other core is
  answered LOCKED and pops nothing. The owner is cleared when the release
  count reaches the issue count, so the owner keeps the flow while it holds
  any item of it.

A mode write clears the owner and both counts. Software drains a flow
before it changes the mode. The owner is the global core number
(``8p + core``), and the slice compares it with the requesting core in S1.
A REL from a core other than the one that dequeued the item is answered
BAD_TAG by the slice.


Slice
-----

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 7 35

   * - Use
     - Macro
     - Wrapper
     - Count
     - Word
   * - descriptor banks
     - fakeram_256x64 (1RW)
     - ``wqs_sram_256x64``
     - 4
     - descriptor ``d`` in bank ``d[9:8]``, word ``d[7:0]``
   * - next pointers and free list
     - fakeregfile_128x64 (masked 1R1W)
     - ``wqs_rf_128x64``
     - 2
     - pointer of ``d`` in macro ``d[9]``, word ``d[8:2]``, 16-bit lane
       ``d[1:0]``
   * - queue state
     - fakeregfile_128x64
     - ``wqs_rf_128x64``
     - 1
     - queue ``q`` in word ``q[7:1]``, half ``q[0]`` (head 10, tail 10,
       count 11)
   * - flow state
     - fakeregfile_128x64
     - ``wqs_rf_128x64``
     - 1
     - flow ``q`` in word ``q[7:1]``, half ``q[0]`` (mode 2, owner valid 1,
       owner 6, issue count 8, release count 8)

A slice holds 1,024 descriptors, four banks of 256. Head and tail are
10 bits. The count is 11 bits because one queue may hold every descriptor of
its slice. Two queues share a word, which uses 62 of its 64 bits for queue
state and 50 for flow state. A next-pointer word holds four 16-bit lanes, so
the two macros hold 2 x 128 x 4 = 1,024 pointers. Masked writes change one
lane or one half word, so no write needs to read its neighbour first.

The free list is a linked list through the next-pointer macros, with its
head, tail and count in flops. The register files have separate read and
write clocks, and both are tied to ``clk``. Their shipped Verilog models
have the wrong ports, so we write our own models behind the wrappers.

Units
~~~~~

- ``slice_pipe`` holds the S0 to S3 pipeline, the forwarding network and the
  queue-state read-modify-write.
- ``slice_list`` holds the next pointers, the free-list head, tail and count,
  and the descriptor bank access.
- ``slice_flow`` holds the flow state, atomic ownership and the sequence
  counts. The late change lands here.
- ``slice_sched`` holds the group, weight and credit registers, a 3-bit
  saturating count and a held bit per queue, and the group pick.
- ``slice_init`` fills the memories after reset and then raises
  ``link_ready``.
- ``slice_feed`` holds the fabric feedthrough registers.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Link input register. A GDEQ picks its queue. The queue-state and
       flow-state read addresses are issued.
   * - S1
     - The queue and flow words arrive and are replaced by forwarded values
       where needed. The status is decided. The next-pointer and descriptor
       addresses are issued, and an ENQ writes its descriptor.
   * - S2
     - The next-pointer word arrives. The queue-state, flow-state and
       next-pointer writes are issued. A DEQ descriptor arrives.
   * - S3
     - Link response register.

No stage stalls, and the slice takes one operation a cycle. Each operation
reads at most one pointer in S1, writes at most one in S2 and uses the
descriptor banks once in S1. The single ports of the macros therefore keep
up with one operation a cycle.

- An ENQ takes the free-list head ``f`` as its slot and writes the
  descriptor there in S1. It reads ``next[f]``, the new free-list head, in
  S1. In S2 it links ``f`` behind the old tail (``next[tail] = f``) unless
  the queue was empty, and writes the new tail and count.
- A DEQ reads ``next[head]`` and the descriptor at ``head`` in S1. In S2 it
  writes the new head and count, and appends the old head to the free list
  (``next[free tail] = head``, or a new free-list head when the free list
  was empty).

Forwarding
~~~~~~~~~~

A younger operation may read a word that an older one has not yet written.
Every such case is forwarded, and these are all the paths:

- Queue-state and flow-state words are forwarded from S2, whose write is
  being issued, and from S3, whose write lands at the same edge as the read
  of the operation in S1. A read and a write of one word at the same edge
  return the old data, so both are needed. The compare is on the full queue
  number because a masked write leaves the other half alone. S2 wins over
  S3.
- The new head of a DEQ is the next-pointer output in S2. A DEQ in S1 behind
  a DEQ of the same queue takes its head straight from that output, after
  the lane select.
- The free-list head is forwarded the same way for back-to-back ENQs. An ENQ
  in S1 behind an ENQ in S2 that got a slot takes its own slot from the
  next-pointer output in S2.
- When the free list is empty and a DEQ in S2 returns a descriptor, an ENQ
  in S1 takes that descriptor as its slot. The DEQ has held it in a
  register since S1, so this path is short.
- A next-pointer read in S1 of the word that S2 writes at the same edge
  takes the S2 write data instead of the macro lane. This happens when an
  ENQ in S2 links the old tail just ahead of a DEQ of that tail, and when a
  DEQ in S2 appends to a one-slot free list just ahead of an ENQ. The compare
  is on the descriptor number (word and lane).
- The free count is written as S2 ends, so S1 adds the operation in S2 to
  it (an ENQ there has taken a slot and a DEQ has returned one). An ENQ in
  S1 is refused FULL only when this corrected count is 0.
- The free-list tail is written as S2 ends too. A DEQ in S1 behind a DEQ in
  S2 links its freed slot behind the slot that the DEQ in S2 returns, not
  behind the old tail. The pipeline model found this path missing from the
  first list (two freed slots linked behind one tail).

The same-queue compares are made in S0 against the operations in S1 and S2
and registered, so S1 only selects. A GDEQ knows its queue only after its
pick, and its compares follow the pick inside the same budget.

The critical loop runs from the next-pointer output in S2 through the lane
select and two forward selects to the address pins of the two next-pointer
macros and the four descriptor banks. Its logic is placed beside the
next-pointer files, and its budget is given under Timing budget.

Group pick
~~~~~~~~~~

The rule of the pick is given in Coonoor-WQS interface, section "Group
pick". We build it as one picker over the 256 queues, used in S0 for the
group of the GDEQ in S0. Each queue has flops for its group (4 bits), weight
(4), credit (4), a saturating count of 0 to 7 and a held bit, and each group
has an 8-bit last pick.

- S1 writes the count of its queue, saturated at 7, from the full 11-bit
  count it holds after forwarding, and the held bit as "ATOMIC with an
  owner". The stored values therefore include every operation that has left
  S1.
- The operation in S1 is folded in by compare on its queue number. An ENQ
  that gets a slot adds work, a pop removes it, an ATOMIC take sets the held
  bit, and a release or mode write that clears the owner clears it. A CFG in
  S1 is seen with its new group and weight. Only this one operation is
  missing from the stored values, so a saturated count never reads as
  empty.
- A queue is eligible when it is in the group, has work, is not held and has
  a weight above 0. Two searches start at the last pick of the group and
  go up with wrap, one over eligible queues with credit and one over all
  eligible queues. When the first finds nothing, the second gives the pick,
  and every credit of the group reloads from its weight in the same cycle.
- The credit and the last pick are written as S0 ends, so a GDEQ right
  behind sees them.
- With no eligible queue, S1 answers LOCKED when some queue of the group
  has work and is held, and EMPTY otherwise.

The held bit does not record the owner. A GDEQ from the core that owns an
ATOMIC flow therefore passes over that flow, and the owner reaches it with
DEQ.

Initialization
~~~~~~~~~~~~~~

After reset ``slice_init`` writes all 128 words of the queue-state and
flow-state macros to zero (empty queues, PARALLEL flows without owner). In
the same cycles it writes all 128 words of both next-pointer macros with
``next[d] = d + 1`` in every lane, which links all 1,024 descriptors into
the free list (head 0, tail 1,023, count 1,024). One word a cycle in each
macro takes 128 cycles. The descriptor banks are not written. The slice then
raises ``link_ready``. The scheduler flops take their values from the reset
itself (group 0, weight 1, credit 1, count 0, held 0, last pick 0).


Top
---

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Client input register and a 4-entry request FIFO per port. The port
       gets its credit back when a request leaves the FIFO.
   * - X1
     - One arbiter per slice takes one FIFO head in round robin over the
       eight ports. DEQ and GDEQ reserve a tag from the 128-bit free map of
       the slice, or are answered RETRY at once. REL checks the valid map and
       reads the in-flight macro of the slice, or is answered BAD_TAG or
       RETRY. CFG from a port other than 0 and undefined opcodes are answered
       BAD_OP.
   * - X2
     - The in-flight entry joins the REL. This register sits beside the link
       pins of its slice and drives the link.
   * - R1
     - One arbiter per port takes one of the four slice response FIFO heads
       or its answer buffer in round robin. A DEQ or GDEQ answered OK writes
       its in-flight entry, and any other answer to them frees the tag. A
       REL answered OK frees its tag, and any other answer keeps it.
   * - R2
     - Client response register.

When the request FIFO of a port is empty, X1 takes the request straight from
the P0 register. When the response FIFO of a slice is empty, R1 takes the
response straight from the link. Neither FIFO adds a cycle without
contention.

The in-flight table is one ``wqs_rf_64x64`` (fakeregfile_64x64) per slice,
entry ``t`` in word ``t[6:1]``, half ``t[0]``. The valid and free maps are
flops, 512 bits each.

Credits and buffers
~~~~~~~~~~~~~~~~~~~

X1 takes a request from port ``p`` for slice ``s`` only when three things
hold:

- fewer than 8 responses of slice ``s`` are unclaimed, counting requests in
  X2 and in the slice,
- a response credit of port ``p`` is free, and X1 reserves it for this
  request,
- the answer buffer of port ``p``, counting answers on their way to it, has
  room for one more.

A slice therefore never stalls, and its links carry no credit. A response
never waits for a credit, and a mesh stop that withholds credits stops only
its own port. The answers made by the top (RETRY, BAD_TAG, BAD_OP) wait in a
2-entry buffer per port, which R1 serves in its round robin with the four
slices.

A DEQ that finds no free tag is answered RETRY and does not wait, because a
REL queued behind it may be the one that frees a tag. A REL of a tag whose
release is still in flight is answered RETRY, and the top keeps a tag whose
release is answered with anything but OK, so the core can send the REL
again.

Each credit link starts with no credits after reset, and the receiver
returns its buffer depth once it is ready. The top returns request credits
only after every slice has raised ``link_ready``, and a mesh stop returns
response credits only after it has received its first request credit.


Latency and throughput
----------------------

A DEQ without contention passes nine registers from the input pins to the
output pins: P0, X1, X2, S0, S1, S2, S3, R1 and R2. Its response is at the
output pins 9 cycles after the request was at the input pins, one cycle
inside the limit of 10.

Each slice takes one operation a cycle and X1 issues one per slice a cycle.
The figures below follow from that, and the bench prints each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - Case
     - Figure
     - Reason
     - Bench figure
   * - slice-balanced workload (ports ``2s`` and ``2s+1`` to slice ``s``)
     - 4 a cycle
     - no head waits for another slice, and each port gets responses from
       one slice only
     - ``ops_per_cycle``
   * - uniform random over the eight ports
     - about 3.1 to 3.3 a cycle
     - head-of-line blocking at X1 and R1
     - ``uniform_ops_per_cycle``
   * - one hot queue, ENQ, DEQ and GDEQ in any mix
     - 1 a cycle
     - forwarding covers every back-to-back case, and no stage stalls
     - ``hot_queue_ops_per_cycle``
   * - one DEQ without contention
     - 9 cycles
     - nine registers from pin to pin
     - ``dequeue_latency_cycles``

In the workload two ports give each slice 16 cores with one request each,
which keeps a request a cycle in flight while the whole loop of a core stays
within 16 cycles. One port alone cannot load a slice, because its eight
cores over a loop of at least 9 cycles send at most 8 requests in 9 cycles.
The hot-queue figure therefore needs cores on two ports or more.

Under uniform traffic a FIFO head that waits for a busy slice holds up the
requests behind it. Even with independent heads a slice finds no head for it
in (3/4)^8, about 10% of cycles, and waiting heads gather on the busy
slices, which lowers the figure further. The slice response heads lose
again at R1 when two slices answer one port in the same cycle. Queues per
slice at every port would remove the loss for about 9,000 more top cells,
which we do not spend.

GDEQ runs at one a cycle on a single busy queue, because the pick sees the
pops ahead of it through the counts and the fold of S1.


Reset
-----

The reset is synchronous. The top registers ``rst_n`` twice and each slice
registers it once more, so the slices enter and leave reset one cycle after
the top logic. A reset does the following:

- every flop but the fabric feedthrough takes its reset value, and every
  clock gate is enabled during reset so that the registers behind it do too,
- the slices then run their 128-cycle initialization and raise
  ``link_ready``,
- the top returns 4 request credits to each port, one a cycle, once all
  four slices have raised ``link_ready``,
- each mesh stop, reset by the same ``rst_n``, returns its response credits
  after its first request credit.

The memories are not reset, and initialization writes the state that
matters. A request presented during reset or initialization is ignored,
since the port holds no credit then. The feedthrough registers have no
reset, so a reset of this block never drops a fabric beat.

The minimum length of ``rst_n`` low is 16 cycles. Every flop on the
pipelines clears at its first reset edge, so the block alone would clear
once the reset reached the slices. We size the reset instead so that a
transfer or credit pulse launched just before the reset took hold has left
every pipeline it can reach before any level leaves reset:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - reset registers to the top logic
     - 2
   * - one more reset register to the slices
     - 1
   * - longest pipeline a transfer can still cross, pin to pin (P0 to R2)
     - 9
   * - credit pulse in flight (sender's credit register, receiver's input
       register)
     - 2
   * - total
     - 14
   * - minimum length
     - 16

The 16 cycles leave two beyond that total. The ``link_ready`` handshake
needs no more, because each slice drops ``link_ready`` at its first reset
edge, one cycle after the top logic enters reset and long before it leaves.
The credit start-up is safe in both directions. Every counter starts
from zero with no pulse from before the reset still to land. The top sends
no request credit for 128 cycles after its reset, and the mesh stop waits
for that first credit before it returns any. A mesh stop whose reset ends
earlier than that of the top logic therefore cannot return a credit that
the top misses.


Fabric feedthrough
------------------

The 256-bit coherent fabric bus crosses the block from north to south,
128 bits through each column of slices. Bits [127:0] use the west column
(slices 0 and 2) and bits [255:128] the east column (slices 1 and 3). Each
slice registers the data and valid going south and the credit going north
once. The top adds no register on these nets, so the crossing is exactly two
cycles edge to edge, which the credit loop of the fabric is sized for.

The feedthrough, its flops and its pins are the same in all four instances.
The data registers are clock-gated by valid. The registers sit at mid-height
in a corridor of their own, and their north and south pins share x
positions, so the hop from a north slice to the south slice below it is a
straight wire across the channel. Port names and bit assignments are given
in Coonoor-WQS interface, sections "Top ports" and "Slice ports".


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - Figure
     - Derivation
   * - tags
     - 128 per slice, 512 in all
     - A 64x64 in-flight macro holds 64 words of two 32-bit entries. An
       entry needs 24 bits (queue 8, sequence 8, core 6, mode 2).
   * - sequence counts
     - 8 bits
     - A flow has at most 128 items out, the tags of its slice. That is
       fewer than 256, so the issue and release counts never alias, and
       equal counts mean no item is out.
   * - slice response allowance
     - 8
     - A request counts from X1 until R1 claims its response, which is X2,
       S0, S1, S2, S3 and R1, and X1 sees the count fall one cycle later.
       At one request a cycle that loop of 7 cycles holds 7, one below the
       allowance.
   * - slice response FIFO
     - 8 entries
     - It holds every counted response, so a slice never waits.
   * - request credits
     - 4 per port
     - A credit comes back 2 cycles after use (P0, and the credit
       register, loaded as X1 takes the request), so one port can send a
       request every cycle.
   * - response credits
     - up to 15
     - The count of each port is 4 bits. A port has at most 8 responses
       owed, one per core, and a smaller buffer slows only its own port.
   * - answer buffer
     - 2 entries per port
     - A port sends at most one request a cycle, so at most one top answer a
       cycle arrives. One entry waits for R1 while the next arrives. The
       count of answers on their way keeps it from overflowing while R1
       serves the four slices.
   * - saturating count
     - 0 to 7
     - Only the operation in S1 is missing from the stored counts, so any
       count of 2 or more is safe.
   * - initialization
     - 128 cycles
     - 128 words in each of four register files, one word a cycle each, in
       parallel.
   * - feedthrough tracks
     - 130 nets
     - 128 data, valid and credit, in a 15 um corridor of 312 M5 tracks at
       0.048 um pitch.
   * - client pins
     - 1,440
     - 8 x (96 + 80 + 4 single-bit wires). At two-track spacing M5 gives 10.4
       pins per um and M7 7.8, so 52 um of M5 in the spine holds 541 and
       140 um of M7 holds 1,093, 1,634 in all.
   * - slice link pins
     - 203
     - 192 link wires and 11 clock, reset and scan pins, on an 84 um spine
       edge of 1,750 M4 tracks.


Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 55 12 33

   * - Item
     - ps
     - Derivation
   * - period
     - 1111
     - 900 MHz
   * - setup uncertainty
     - 33
     -
   * - SRAM clock to output
     - 240
     - typical view 218, plus 10% derate
   * - SRAM setup
     - 53
     - typical view 50, plus 5%
   * - next-pointer loop (lane select, two forward selects, wire, address
       fan-out to six macros)
     - 785
     - 1111 - 33 - 240 - 53
   * - GDEQ pick, S0 register to the queue-state and flow-state address pins
     - 1025
     - 1111 - 33 - 53
   * - GDEQ pick after the late change, flow-state macro output through the
       forward selects, sequence compare, held-bit fold and picker to the
       queue-state and flow-state address pins
     - 785
     - 1111 - 33 - 240 - 53
   * - client input or output, inside the block
     - 578
     - 1111 - 33 - 500 external
   * - fabric input or output, inside the block
     - 523
     - 1111 - 33 - 555 external

The SRAM figures rest on the typical view of an abstract SRAM model, so the
loop budgets are estimates. Cell and net derates are 5% early and late,
and hold uncertainty is 8 ps. Every SRAM input needs about 50 ps of hold at
every corner. Placed timing at the slow corner, with scan flops, clock
gates, derates and uncertainty in, must come within 5% of the period (56 ps)
before the first full pass.

In the frozen slice a release clears the held bit in the pick's fold from a
stored bit of the queue (one item out), so no path runs from the flow-state
macro to the address pins. The routed slice confirms this, with no such
path even unconstrained. The late change gates that clear with its
sequence compare, which reads the release count from the flow-state macro
after forwarding, and so it adds the compare to the pick path. The third
row covers that path. Every forwarded value and every held bit is gated by
the drop, so a dropped release changes neither the next operation's view
nor the pick.


Slice port budgets
------------------

Each slice port has a budget outside the slice, counted from the mean clock
arrival at the slice's registers. The figures and their derivation are in
Slice outline and budgets, section "Port budgets".


Floorplan
---------

The die is about 2:1, wider than tall. The slices sit in a 2x2 array around
a vertical spine that holds the top logic and the four in-flight macros.
Plain channels between slices are at most 12 um wide.

The areas are estimated at 52% starting utilization, counting standard cells
and macros over the core. Macro areas come from the LEF sizes of the kit
(16.72 x 42 um for a bank, 8.36 x 33.6 um for a 128x64 register file and
8.36 x 28 um for a 64x64 one). Cell areas take a scan flop as 0.36 um2.

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 30

   * - Level
     - Cells
     - Cell area
     - Macro area
     - Core
   * - slice
     - 25,000, of which about 5,000 flops (4,096 in the per-queue scheduler
       registers)
     - 3,400 um2
     - 3,933 um2
     - 14,100 um2, about 168 x 84 um
   * - top
     - 26,300 at synthesis, of which 9,147 flops (see Top)
     - 4,559 um2 before the scan swap
     - 936 um2
     - a spine 64.8 um wide over 183.6 um
   * - die
     -
     -
     -
     - about 414 x 192 um

The die width is two slices and the spine and its height two slices and a
channel, with a margin to the die edge on every side. The top's measured
cell area sets the spine, as derived in Top floorplan, section "Outline".
``WEIGHTED_QUEUES`` moves the slice size most. At 192, the top 64
queues keep a fixed weight of 1 and a 1-bit credit, which saves about 450
flops.

Slice
~~~~~

- The slice master has its spine side on the east. The west slices are
  placed R0 and the east slices MY, so every slice faces the spine with its
  links and north stays north.
- Macro pins are on one vertical edge on M4, so macros are only R0 or MY.
  Macros stand in facing pairs around a common pin channel of about 10 um,
  and the backs of neighbouring pairs abut.
- The descriptor banks form two facing pairs in a row along the north edge
  in the outer part (about 88 um wide and 42 um tall). The scheduler
  registers fill the rows below them.
- The four register files stand in one row along the north edge, east of
  the banks (about 53 x 34 um). The two next-pointer files face each other
  across one pin channel and the queue-state and flow-state files across
  the other. The plan had them stacked two high, but that left only the
  17 um below the stack for every net between the banks and the spine side,
  and the first route of the slice failed there (see the design review).
- The kit's LEF of the 128x64 register file ends its M4 supply stripes 24 nm
  from its M4 signal pins, closer than the M4 spacing of 40 nm, so every
  route into those pins breaks a rule. The flow and the sign-off read a
  run-time copy of that LEF in which each stripe ends 40 nm earlier.
- The feedthrough corridor, about 15 um wide and clear of macros, runs along
  the outer edge. The pipeline and link registers take the rows at the
  spine side, below and east of the register files.
- The link, clock, reset and scan pins are on the spine side on M4. The
  fabric pins are on the north and south edges on M5, in line with the
  corridor.
- The outline is fixed from the first synthesis.

Top
~~~

The top has 26,300 cells at synthesis. Our first estimate of 16,000 was too
low, and nothing was padded or cut to reach either figure. The request and
response FIFOs, the tag tables and the answer buffers hold about 9,100 flops,
and their muxes and resets make up most of the other cells. The synthesis
count divides by unit as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 12 18

   * - Unit
     - Copies
     - Cells each
     - Flops each
     - Cells in all
   * - own level (logic between the units, reset registers)
     - 1
     - 5,311
     - 7
     - 5,311
   * - client port (``client[0..7]``: request FIFO, answer buffer, response
       arbiter)
     - 8
     - about 900
     - 504
     - 7,219
   * - spine unit (``spine[0..3]``: request arbiter, tag table, link
       register, response FIFO)
     - 4
     - about 3,360
     - 1,277
     - 13,482
   * - in-flight wrapper (``u_inflight0..3``)
     - 4
     - 72
     - 0
     - 288
   * - total
     -
     -
     -
     - 26,300

- The client pins are on the south edge, centred on the spine. They take M5
  within the spine and M7 over about 140 um centred on it, and the top
  reserves M6 and M7 tracks over slices 2 and 3 for their nets. ``clk``
  enters at the middle of the south edge, and ``rst_n`` and the scan pins
  sit beside the client pins.
- The fabric pins are on the north and south edges in line with the slice
  corridors, at the west and east edges of the die.
- The top routes signals on M1 to M7 and carries power on M8 and M9, which
  join the M5 straps of each slice. The slices use M1 to M5 for signals and
  power, with power pins on M5.

Power
~~~~~

Static IR drop is limited to 3% per rail. The drops of the top grid and the
slice grid add along the path from a bump to a cell, so we give 2% to the
top, which carries the current of all four slices from its bump sites on
M9, and 1% to each slice. The percentages are of 0.70 V, the supply at
which the sign-off runs its IR analysis, so 3% is 21 mV. Each SRAM counts as 3 mW at full access rate, an
estimate, so the macros alone draw 24 mW in each slice and 12 mW in the top.

The chip feeds the block from a staggered bump array over the die, and the
top's drop is judged fed from it:

- Bump sites lie on a 25 um grid centred on the die (16 columns and 8 rows
  on the 414.288 x 192.24 um die), with pads of 16 um, each inside the die.
- VDD takes the sites whose column and row are both even, VSS those whose
  column and row are both odd. Each rail is a square array at 50 um, 32
  bumps a rail, and each inner bump has its four nearest neighbours on the
  other rail, 35.4 um away.
- A bump feeds the M9 straps of its own net whose whole width lies under
  its pad, at points 4 um apart along each strap.

This is the array that the release 1.0 grid was first measured at (run
top_ir_bumps_50, 3.05% on VDD and 3.11% on VSS). Its pitch is the one at
which the sign-off command's notes on closing report bump-fed grids in
this kit, and a nearest pitch of 35 um is what a fine-pitch flip-chip
array gives over a block of this size. The chip must keep these sites and
pads for the figures below to hold. Fed along the whole length of every
M9 strap instead, which no real package does, the top's drop is lower,
and we record it beside the bump-fed figure (Top floorplan, section Power
grid).


Clocking
--------

The block has one clock, ``clk``, at 900 MHz in functional mode and 100 MHz
in scan shift. There are no crossings between clock domains. The clock
enters at the middle of the south edge, and the top builds one tree up the
spine to the four slice clock pins and its own registers. The tree is
balanced against the insertion delay of each slice, so the X2 and R1
registers at the top and the S0 and S3 registers of the slices see the same
clock within the skew of the tree.

Two kinds of sink are clocked early on purpose. The client port registers
(the request FIFO entries) come a buffer stage before the other registers,
within the port-skew window, because the client inputs have a minimum delay
of 0. At the top the SRAM clock pins, both clocks of each register file
included, come about two buffer stages before the registers that write
them, because an SRAM input needs 50 ps of hold. Inside a slice each
SRAM's clock buffer hangs on the net that feeds its nearest leaf buffer.
Clock gates are ICG cells behind ``wqs_clock_gate``.


Test
----

The design has full scan with synchronous reset. Flops are swapped to scan
flops after the floorplan and stitched by location after global placement,
in 4 chains per slice and 4 at the top (about 1,250 and 2,350 flops a
chain). The test enable of every clock gate is tied to ``scan_en``, so gated
registers shift. The modes are ``func`` and ``shift``. Functional mode holds
``scan_en`` low. Shift mode leaves it free, so that it times the paths from
``scan_en`` to the scan flops and clock gates as well as the chains, at
10 ns for setup and at FF for hold, since every pattern depends on the
enable switching between shift and capture in time.

Threshold voltages
------------------

The design uses LVT cells throughout and SLVT cells on at most 35% of the
cells, where timing needs them.


Models
------

What the two models found is recorded in Coonoor-WQS models.


Late change
-----------

After sign-off the flow unit must drop a release whose sequence number
differs from the release count of its flow, and flag it in the response
status. We keep this change cheap:

- The sequence number already travels to ``slice_flow`` with every REL, and
  the release count is already read there in S1. The check is an 8-bit
  compare that gates the count and owner writes and picks the status.
- Status 7 is left free for the flag.
- PARALLEL items carry 0 and their counts stay 0, so they pass the check
  without a special case.
- The top keeps a tag whose release is answered with anything but OK, so a
  dropped release can be sent again once its turn comes, and the top needs
  no change.
- The slice leaves room beside ``slice_flow`` for the new cells. The 3% of
  cell instances that may move outside the cone of the change is about 750
  in a slice, far more than the compare needs.
