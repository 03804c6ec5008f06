Coonoor-WQS models
==================

Two Murphi models check the ordering and replay rules of Coonoor-WQS. The
message model covers cores, client ports, the crossbar, the in-flight table
and the slices as atomic operations. The pipeline model covers one slice
cycle by cycle, with its tables and exactly the forwarding paths of the
specification, and compares every response with a reference table that is
updated one operation at a time in program order.

Both models are checked by rumur (Debian package ``rumur``). Its generated C
is compiled with ``-O2 -mcx16`` and runs on 4 threads. We undefine every
field that holds no information (idle messages, empty queue words, free
slots), because stale values multiply the states without adding behaviour.

Running the models
------------------

``make model`` at the top, or ``make -C model``, runs both models and the
late-change variant of each, and prints the result of each run. ``make -C
model late-change`` runs the two late-change variants alone. ``make -C model
check-fails`` builds every known bad variant and fails unless each one gives
a counterexample. Results and traces are written to ``build/model``. These
targets run outside CI.

Each design choice that a finding fixed is a constant near the top of its
model, true in the design. A bad variant is the same model with one of
these constants set to false, so it is one edit away.

Message model
-------------

The message model (``model/wqs_messages.m``) contains the request FIFO and
request credits of each port, X1 with its free, valid and release-in-flight
maps and in-flight entries, the response-credit reservation, the answer
buffer, the slice response FIFO with its unclaimed limit, R1, and the mesh
stop's response buffer with its credit return. A slice runs each request as
one atomic step on a real linked list of descriptor slots with a free list.
X2 is folded into the slice step and R2 into R1, because no other step
depends on a request waiting in X2 or a response waiting in R2. The queue's
mode is chosen by the start state, so one run covers PARALLEL, ORDERED and
ATOMIC.

==========================  ========  =====================================
Size                        Model     Design
==========================  ========  =====================================
ports, cores per port       2, 1      8, 8
slices, queues per slice    1, 1      4, 256
descriptor slots            2         1,024 per slice
tags per slice              2         128
request FIFO and credits    1         4
mesh stop response buffer   1         up to 15
answer buffer               2         2
unclaimed responses         2         8
issue and release counts    mod 3     mod 256
==========================  ========  =====================================

Each core has at most one request outstanding and may send any request at
any time, including a REL of a tag that it does not hold. Mesh stop 0 may
stop returning response credits at any point, from before its first credit
on. The model checks:

- request and response credits are conserved at every step, and every
  response owed to a port has its reserved credit
- an ATOMIC flow never has two owners, and its owner holds a live item of it
- every dequeued descriptor was enqueued, leaves in FIFO order, and reaches
  the core that asked for it exactly once
- issue minus release counts equals the live items of the flow, and every
  REL that reaches a slice carries the queue, stamp, core and mode of its
  item
- a live item keeps its tag, a core never gets BAD_TAG for a tag it holds,
  and no core gets a response it did not ask for or a status its opcode
  cannot have
- from every state, every request of a port that is not withholding is
  answered, and without a withholding port every item can be released
  (liveness, with deadlock detection on)

A CFG is sent with mode 3 or with neither write bit, which covers the
refusals from the top and the slice. Mode, group and weight writes are left
out, and so is the weighted pick: a GDEQ may pop any eligible queue. Two
cores on one port, which would fill the request FIFO and the answer buffer,
passed 78 million states unfinished after ten minutes and were dropped.
With one core per port the answer buffer never holds more than one answer,
so its room check is not exercised. Reset, initialization and the order
between slices are left out.

Pipeline model
--------------

The pipeline model (``model/wqs_pipeline.m``) has the stage registers S0 to
S3, the queue-state, flow-state, next-pointer and descriptor macros with
read data one cycle after the address and old data on a read and write of
one word at one edge, the free-list head, tail and count registers written
as S2 ends, and the scheduler's work counts, held bits, credits and last
pick. Every cycle a new operation or a bubble enters S0, so every spacing of
operations is checked. The top is reduced to its tag bookkeeping. A REL
carries the in-flight entry of an item that has left S3.

The forwarding paths are those of the specification, one constant each:

- queue and flow words from S2, and from the S3 write in progress
- a DEQ's new head from the next-pointer output in S2
- the free-list head from an ENQ's next-pointer output in S2
- the slot that a DEQ in S2 returns to an empty free list, for an ENQ in S1
- the free count with the operation in S2 added
- the S2 write data for a next-pointer read in S1 of the word that S2 writes
- the free-list tail from a DEQ in S2, for a DEQ in S1 that links behind it
- the S1 operation folded into the S0 group pick, with an ENQ counted as work
  only when it gets a slot

==========================  ===============================================
Size                        Model
==========================  ===============================================
group                       1
queues                      2 (ATOMIC weight 2, ORDERED weight 1 or 0)
descriptor slots            3
cores, tags                 2, 2
issue and release counts    mod 3
saturating work count       0 to 2 (0 to 7 in the design)
==========================  ===============================================

The start state chooses the weight of the ORDERED queue, so one run covers a
queue of weight 0. Cores, tags and slots are scalarsets, so rumur merges
states that differ only in their numbering. Each response is compared with
the reference, and an idle slice must hold the reference's queue counts,
flow words and free count. The scheduler registers are checked only through
the GDEQ responses.

Left out are CFG, PARALLEL flows and more than one group. The late-change
variant below adds mode writes, and with them PARALLEL flows.
REL from the wrong core is off by default. It writes nothing and doubles
the states. With it on, the model passes with 24,264,065 states in 335 s,
past the five-minute limit.

Late-change variant
~~~~~~~~~~~~~~~~~~~

The variant sets ``RELEASE_ORDER_CHECK`` and ``MODE_WRITES``. A REL in S1
is judged when its mode at dequeue is ORDERED or ATOMIC and equals the mode
of the forwarded flow word. It is dropped with BAD_SEQ when its sequence
differs from the forwarded release count. A dropped REL writes the flow
word unchanged, so a REL right behind it is forwarded the same count and
owner. A mode write is a CFG that writes the flow word in S1 with the new
mode, no owner and both counts at 0, and clears the held bit through the S1
fold. The mode of the flow word, not a constant of the queue, now decides
what a DEQ does. The reference applies the rule of the interface, and a
BAD_SEQ response must carry the sequence and release count of the
reference.

Mode writes may come while items are out, which the interface allows only
for a drained flow. The reference judges such a release by the same rule,
so the model also covers the case that the interface leaves undefined (a
write to the same mode), as one reading of it.

The variant is cut down to stay under five minutes:

==============================  =============  ===============================
Size                            Frozen run     Late-change run
==============================  =============  ===============================
descriptor slots                3              2
weight of the ATOMIC queue      2              1
weight of the ORDERED queue     0 or 1         1
mode writes                     none           one per run, to queue 1 (ORDERED
                                               at reset), any of the three modes
==============================  =============  ===============================

It therefore leaves out the three-slot free-list cases and credit reloads
over a weight of 2, which the change does not touch and the frozen run
checks, and a queue of weight 0. Items of the ATOMIC queue never meet a mode
write, so a stale ATOMIC item is left to the bench. A run with three slots
and mode writes to either queue at any time passed 29 million states
unfinished after 330 s. One with two slots, a single mode write and the
ATOMIC queue at weight 2 passed 31 million states unfinished in the same
time.

Results
-------

The runs below used 4 threads on the shared 15-core machine.

=============================  ==========  ==========  ======  ========
Run                            States      Rules       Time    Result
=============================  ==========  ==========  ======  ========
message model                  8,030,764   26,415,686  106 s   no error
message model, late change     3,115,312   10,287,164  37 s    no error
pipeline model                 12,804,914  64,502,922  170 s   no error
pipeline model, late change    19,531,036  105,395,220 206 s   no error
=============================  ==========  ==========  ======  ========

Every bad variant below gives a counterexample. The traces are the shortest
found on one thread. Each row names the behaviour that a bench run should
reproduce.

====================================  ==========  ==============================================  ==================================================================
Constant set to false                 Finding     Counterexample                                  Bench behaviour
====================================  ==========  ==============================================  ==================================================================
``OWNER_KEPT_UNTIL_DRAINED``          DR2         core 0 holds two items of an ATOMIC flow,       an owner with two items releases one, and another core's DEQ
                                                  releases one, and the owner is cleared          gets LOCKED until the second is released
``TAG_FREED_ONLY_ON_OK``              DR3         a REL from a core that does not hold the tag    a REL from the wrong core keeps the tag, and the holder's REL then
                                                  is answered BAD_TAG and frees the tag           gets OK
``TAG_FREED_ONLY_ON_OK``, late        DR3         with the release-order check, seq 1 of an       after the late change, a release out of order is dropped and its
                                                  ORDERED flow is released first and dropped,     retry after the earlier release gets OK
                                                  and its tag is freed
``RESERVE_RESPONSE_CREDIT``           DR8         port 0 returns no response credit, and its      one client withholds response credit while another keeps
                                                  response blocks port 1's at R1 (deadlock)       issuing, and only the first stalls
``FORWARD_NEXT_FROM_S2``              DR1         ENQ q, ENQ q, DEQ q back to back                ENQ, ENQ, DEQ on one queue back to back, and ENQ, ENQ, DEQ, ENQ
                                                                                                  on one queue with one free slot left
``FORWARD_HEAD_FROM_S2``              pipeline    ENQ q, ENQ q, DEQ q, DEQ q back to back         DEQ, DEQ on one queue back to back
``FORWARD_FREE_HEAD_FROM_S2``         pipeline    ENQ, ENQ back to back take one slot             ENQ, ENQ back to back
``FORWARD_FREED_SLOT_FROM_S2``        pipeline    slots full, DEQ, then ENQ one cycle behind      a slot freed by a DEQ taken by an ENQ one cycle behind
``CORRECT_FREE_COUNT_FROM_S2``        pipeline    ENQ, ENQ, ENQ back to back on three free        back-to-back ENQs up to the last free slot, and one more
                                                  slots, and the last reads past the list
``FORWARD_FREE_TAIL_FROM_S2``         pipeline    slots full, DEQ, DEQ back to back, and the      back-to-back DEQs on a full slice, then ENQs until FULL
                                                  second links behind a stale tail
``FORWARD_WORDS_FROM_S2``             pipeline    ENQ q, ENQ q back to back lose a count          ENQ, ENQ on one queue back to back, then drain it
``FORWARD_WORDS_FROM_S3``             pipeline    ENQ q, bubble, ENQ q lose a count               ENQ, bubble, ENQ on one queue, then drain it
``FOLD_S1_WORK``                      DR4 (a)     ENQ to an empty group, GDEQ one cycle behind    GDEQ one cycle behind an ENQ to an empty group
                                                  answers EMPTY
``FOLD_S1_HELD``                      DR11        GDEQ one cycle behind an ATOMIC take picks      GDEQs right behind an ATOMIC take on a group of ATOMIC flows
                                                  the taken queue
``COUNT_FROM_QUEUE_WORD``             DR4 (b)     a saturated work count reaches 0 while the      back-to-back GDEQs on a queue longer than the saturating count
                                                  queue holds an item
``ENQ_WORK_ONLY_WITH_SLOT``           new         slots full, ENQ q0 refused FULL, GDEQ right     GDEQ right behind an ENQ refused FULL, while another queue of the
                                                  behind picks the empty q0                       group holds work
``RELOAD_WITHOUT_ELIGIBLE_CREDIT``    new         q1 has used its credit, q0 has credit but no    credit refill when no eligible queue has credit left
                                                  work, and the second GDEQ answers EMPTY
``LOCKED_FOR_ANY_OWNER``              interface   the owner's own GDEQ on a group whose only      GDEQ from the owner of the only ATOMIC flow with work
                                                  work is its ATOMIC flow
``LOCKED_BESIDE_UNPICKABLE_WORK``     interface   q1 has weight 0 and work, core 0 takes q0,      GDEQ while one queue is held and a queue of weight 0 holds work
                                                  and the GDEQ right behind answers LOCKED
``CHECK_FORWARDED_COUNT``, late       LC3          the owner of q0 takes seq 0 and 1 and releases  ``check_forwarded_count``: RELs of seq 0 and 1 back to back and one
                                                  both back to back, and the second is compared   cycle apart, both OK
                                                  with the count in the macro and dropped
``DROP_KEEPS_COUNT``, late            LC6, LC8      the owner of q0 takes seq 0 and 1 and releases  ``drop_keeps_count``: the owner's later item dropped with the count
                                                  seq 1, and the BAD_SEQ answer carries an        unchanged, another core's DEQ LOCKED, then both released in order
                                                  advanced count
``CHECK_IN_DEQUEUE_MODE``, late       LC1          one core takes seq 0 and 1 of q1, q1 is set     ``check_in_dequeue_mode``: both items released OK after the mode
                                                  PARALLEL, and the release of seq 1 is dropped   write, the later one first
====================================  ==========  ==============================================  ==================================================================

The message model's late-change variant also stops cores from releasing
tags that they do not hold, so that its trace is the dropped release. The
three late rows of the pipeline model are bad variants of its late-change
variant, and their traces are the first found on 4 threads. The bench cases
named in them are in the late change's bench patch, and two cores of an
ORDERED flow stand in for the ATOMIC owner where a trace has one core send
two RELs at once. The last two rows change
the reference, not the design. They show where the design and a reading of
the interface part.

Several traces end at a read of an undefined pointer or descriptor, because
the model keeps stale lanes undefined. The design would read an old value
there and return a wrong descriptor or corrupt a list. The DR1 trace is the
queue-link case. Its other case, a DEQ appending to a one-slot free list
just ahead of an ENQ, is found when only that half of the path is removed.

Findings for the specification
------------------------------

- The forwarding list of the specification does not name the free-list
  tail. The tail is written as S2 ends, so a DEQ in S1 behind a DEQ in S2
  must link its slot behind the slot of the DEQ in S2. Without this path two
  freed slots are linked behind one tail (``FORWARD_FREE_TAIL_FROM_S2``).
  The list should gain this path.
- The interface answers LOCKED for a GDEQ without a pick "when the group's
  only work is in ATOMIC flows that have an owner". The specification and
  the pipeline answer LOCKED when some queue of the group has work and is
  held, also when a queue of weight 0 holds work. The model follows the
  specification, and the interface should use its wording.
- The scheduler keeps a held bit and no owner, so a GDEQ cannot tell its own
  ATOMIC flow from another core's. An owner's GDEQ that finds only its own
  flow answers LOCKED. The interface now says so, and the model checks it.
- Without the late change, releases may come in any order, so a flow's issue
  count can wrap past an item that is still held. After 256 dequeues of one
  flow while one of its items is held, two live items carry the same stamp.
  The owner rule stays correct, because it compares counts and at most 128
  items are live. With the release-order check, stamps of live items stay
  unique.
- Without the RETRY for a REL whose release is in flight, no check failed.
  With one request per core, only a REL from another core can meet it, and
  the slice answers that one BAD_TAG. The rule is kept.

The following had to be decided where the specification is silent. Each is
how the models behave.

- A request that the top answers itself needs a response credit and answer
  buffer room, but not room under the slice's unclaimed limit.
- A REL at the slice uses the mode at dequeue from the in-flight entry. The
  core check comes before the release-order check, so a REL from the wrong
  core is BAD_TAG even when it is also out of order.
- A mesh stop that withholds returns neither its initial credits nor freed
  ones.
- A DEQ in S1 decides whether it refills an empty free list from the
  corrected free count, and carries that flag to S2.
- A picked GDEQ checks EMPTY and LOCKED again in S1 from the forwarded
  words. In the model it never finds them.
