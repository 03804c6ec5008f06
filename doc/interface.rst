Coonoor-WQS interface
=====================

Coonoor-WQS is seen by its users through eight client ports, the fabric
feedthrough, and the scan and clock pins. Inside, the top talks to each slice
over one request link and one response link. This note gives every port, the
request, response and link formats bit by bit, the credit rules, and the
outcome wherever two requests meet on one resource. Bit 0 is the least
significant bit of every field, and a field of a port vector for port ``p``
sits at ``[W*p + W-1 : W*p]`` for a per-port width ``W``.

Top ports
---------

All inputs are sampled and all outputs are driven on the rising edge of
``clk``. Every output except the fabric feedthrough comes straight from a
register.

========================  =====  =====  ==========================================
Port                      Dir    Width  Use
========================  =====  =====  ==========================================
``clk``                   in     1      the only clock, 900 MHz
``rst_n``                 in     1      synchronous reset, active low, at least 16 cycles
``client_req_valid``      in     8      one request from port ``p`` this cycle
``client_req_data``       in     768    request, 96 bits per port
``client_req_credit``     out    8      one request credit returned to port ``p``
``client_rsp_valid``      out    8      one response to port ``p`` this cycle
``client_rsp_data``       out    640    response, 80 bits per port
``client_rsp_credit``     in     8      one response credit returned by port ``p``
``fabric_n_data``         in     256    fabric data from the north
``fabric_n_valid``        in     2      bit 0 for data [127:0], bit 1 for [255:128]
``fabric_n_credit``       out    2      fabric credit to the north
``fabric_s_data``         out    256    fabric data to the south
``fabric_s_valid``        out    2      as ``fabric_n_valid``
``fabric_s_credit``       in     2      fabric credit from the south
``scan_en``               in     1      scan shift enable, 0 in functional mode
``scan_in``               in     20     chain inputs, 4 per slice then 4 for the top
``scan_out``              out    20     chain outputs, tied low until stitching
========================  =====  =====  ==========================================

Chains ``4s`` to ``4s+3`` belong to slice ``s`` and chains 16 to 19 to the top.

Slice ports
-----------

===================  =====  =====  ==================================================
Port                 Dir    Width  Use
===================  =====  =====  ==================================================
``clk``              in     1      clock
``rst_n``            in     1      reset from the top's second reset register
``link_req_valid``   in     1      one request this cycle
``link_req_data``    in     88     request, format below
``link_rsp_valid``   out    1      one response this cycle
``link_rsp_data``    out    101    response, format below
``link_ready``       out    1      initialization done, stays high until reset
``fabric_n_data``    in     128    feedthrough data from the north
``fabric_n_valid``   in     1
``fabric_n_credit``  out    1      feedthrough credit to the north
``fabric_s_data``    out    128    feedthrough data to the south
``fabric_s_valid``   out    1
``fabric_s_credit``  in     1      feedthrough credit from the south
``scan_en``          in     1
``scan_in``          in     4
``scan_out``         out    4      tied low until stitching
===================  =====  =====  ==================================================

Slice ``s`` takes ``scan_in[4s+3:4s]`` and drives ``scan_out[4s+3:4s]``.
The north slices (0, 1) take the top's ``fabric_n_*`` column and drive the
south slices (2, 3) below them, which drive the top's ``fabric_s_*`` column.
Slices 0 and 2 carry bits [127:0] and valid and credit bit 0; slices 1 and 3
carry bits [255:128] and bit 1.

Operations and statuses
-----------------------

=======  ======  =================================================================
Opcode   Value   Action
=======  ======  =================================================================
ENQ      1       append the 64-bit descriptor in ``data`` to queue ``queue``
DEQ      2       pop the head of queue ``queue``
GDEQ     3       pop from group ``queue[3:0]`` of slice ``queue[9:8]``
REL      4       release the work item of tag ``tag``
CFG      5       write the configuration of queue ``queue`` (client port 0 only)
=======  ======  =================================================================

Opcodes 0, 6 and 7 are answered BAD_OP by the top and change nothing.

=========  ======  ==================================================================
Status     Value   Meaning
=========  ======  ==================================================================
OK         0       done
EMPTY      1       DEQ or GDEQ found no work
FULL       2       ENQ found no free descriptor slot in the slice
LOCKED     3       DEQ found an ATOMIC flow owned by another core, or GDEQ could pick no queue while an owned ATOMIC flow of the group holds work
RETRY      4       no free tag in the slice, or a release of this tag is still in flight
BAD_TAG    5       REL of a tag that is not held, or held by another core
BAD_OP     6       undefined opcode, CFG from a port other than 0, or a CFG that sets mode 3
(free)     7       never sent; kept for the release-order check of the late change
=========  ======  ==================================================================

Client request
--------------

============  ========  ==============================================================
Bits          Field     Use
============  ========  ==============================================================
[2:0]         opcode    as above
[5:3]         core      core number within the mesh stop
[15:6]        queue     queue number; bits [9:8] select the slice
[24:16]       tag       REL only; bits [8:7] select the slice
[31:25]       (zero)    ignored
[95:32]       data      ENQ descriptor, or CFG word
============  ========  ==============================================================

A field that the opcode does not use is ignored.
A request is routed by ``queue[9:8]``, except REL, which is routed by
``tag[8:7]`` and ignores ``queue``. The global core number is ``8p + core``
for port ``p``.

The CFG word sets the configuration registers of queue ``queue``:

=======  ============  ========================================================
Bits     Field         Use
=======  ============  ========================================================
[3:0]    group         GDEQ group of the queue
[7:4]    weight        weighted round-robin weight, 0 to 15
[9:8]    mode          0 PARALLEL, 1 ORDERED, 2 ATOMIC, 3 refused with BAD_OP when set_mode is 1
[16]     set_group     write group and weight
[17]     set_mode      write mode, and clear the owner and both counts
=======  ============  ========================================================

Other bits are ignored. A CFG with neither bit set is answered OK and changes
nothing.

Client response
---------------

=======  =========  ==================================================================
Bits     Field      Use
=======  =========  ==================================================================
[2:0]    status     as above
[5:3]    core       core of the request
[14:6]   tag        DEQ and GDEQ with OK: the tag of the item; REL: the request's tag; else 0
[15]     (zero)
[79:16]  data       DEQ and GDEQ with OK: the descriptor; REL with OK: see below; else 0
=======  =========  ==================================================================

A REL answered OK carries the sequence number of the released item in
``data[7:0]`` and the flow's release count after the release in
``data[15:8]``. Other data bits are 0. Items of a PARALLEL flow carry
sequence number 0, and their release leaves the counts alone.

Configuration registers
-----------------------

Each queue has these registers, written only by CFG. There are no other
software-visible registers.

===========  =====  ========  ===================================================================
Register     Bits   Reset     Note
===========  =====  ========  ===================================================================
group        4      0
weight       4      1         queues at or above ``WEIGHTED_QUEUES`` within the slice have a fixed weight of 1, and a weight write to them is ignored and loads their credit with 1
mode         2      0         PARALLEL
===========  =====  ========  ===================================================================

The flow state behind each queue (owner, issue count, release count) is not
readable. Reset and a mode write clear it.

Statuses by operation
---------------------

- ENQ: FULL when the slice has no free descriptor slot once the operations
  ahead of it complete, else OK.
- DEQ: EMPTY when the queue holds nothing, else LOCKED when the flow is
  ATOMIC and owned by another core, else OK. An OK on an ATOMIC flow makes
  the requesting core the owner. An OK on an ORDERED or ATOMIC flow is
  stamped with the flow's issue count, which then advances by one (modulo
  256).
- GDEQ: as DEQ on the queue that the group pick chooses (below). With no
  queue to choose it answers LOCKED when some queue of the group holds work
  in an ATOMIC flow that has an owner, else EMPTY. A queue of weight 0 that
  holds work does not change this. The pick does not look at who the
  owner is, so an owner reaches its own held flow with DEQ.
- DEQ and GDEQ are answered RETRY by the top, and reach no slice, when the
  slice has no free tag. The top reserves the lowest-numbered free tag of the
  slice.
- REL: BAD_TAG from the top when the tag is not held, RETRY from the top
  when a release of the tag is in flight, BAD_TAG from the slice when the
  releasing core is not the core that dequeued the item, else OK. An OK on
  an ORDERED or ATOMIC flow advances its release count by one, and on an
  ATOMIC flow clears the owner once the release count equals the issue
  count. The top frees the tag on OK and keeps it otherwise.
- CFG: BAD_OP from the top when it comes from a port other than 0, BAD_OP
  from the slice when it sets mode 3 (nothing is written), else OK.

Group pick
----------

A GDEQ picks one queue of its group by weighted round robin. The slice keeps
for every queue a credit, and for every group the last queue picked
(reset 0). A queue is eligible when it is in the group, holds work once the
operations ahead of the GDEQ complete, is not an ATOMIC flow with an owner,
and has a weight above 0. An ENQ ahead counts as work only if it gets a
descriptor slot.

1. If an eligible queue has credit left, the pick is the first such queue at
   or after the group's last pick, in increasing queue order with wrap.
2. Otherwise, if any queue is eligible, every queue of the group reloads its
   credit from its weight, and the pick is the first eligible queue at or
   after the last pick. This happens in the same cycle, so the GDEQ never
   waits for a reload.
3. The picked queue's credit drops by one, and it becomes the group's last
   pick.

A queue of weight ``w`` is therefore served ``w`` times in a round. A reload
restarts the search at the last pick, so the queue picked last before a
reload can be picked again right after it. No eligible queue waits behind a
queue that cannot be served. A queue of
weight 0 is never picked by GDEQ but can still be popped by DEQ. A weight
write also loads the queue's credit with the queue's weight. At reset every
credit is 1.

Slice link request
------------------

The top drives ``link_req_data`` from its X2 register.

==========  =======  ==============================================================
Bits        Field    Use
==========  =======  ==============================================================
[2:0]       opcode   ENQ, DEQ, GDEQ, REL or CFG; the top sends no other
[5:3]       port     client port
[8:6]       core     core within the port
[16:9]      queue    queue within the slice; for REL, from the in-flight entry
[23:17]     tag      tag within the slice (``tag[6:0]``); DEQ and GDEQ carry the reserved tag
[87:24]     data     ENQ descriptor or CFG word; for REL, the in-flight entry below
==========  =======  ==============================================================

For REL the data field holds the sequence number in [7:0], the dequeuing
core (global, 6 bits) in [13:8] and the mode at dequeue in [15:14]. Its
other bits are 0.

Slice link response
-------------------

The slice drives ``link_rsp_data`` from its S3 register.

===========  =======  ==============================================================
Bits         Field    Use
===========  =======  ==============================================================
[2:0]        status   as above
[5:3]        port     from the request
[8:6]        core     from the request
[15:9]       tag      from the request
[18:16]      opcode   from the request
[26:19]      queue    DEQ and GDEQ: the queue popped, free when a GDEQ pops nothing; else the request's queue
[34:27]      seq      DEQ and GDEQ with OK: issue stamp; REL: the sequence number of its in-flight entry; else free
[36:35]      mode     DEQ and GDEQ with OK: the flow's mode; else free
[100:37]     data     response data as in the client response
===========  =======  ==============================================================

In-flight entry
---------------

Entry ``t`` of slice ``s`` (global tag ``128s + t``) is the 32-bit half
``t[0]`` of word ``t[6:1]`` of that slice's in-flight macro.

=======  =========  ========================
Bits     Field      Use
=======  =========  ========================
[7:0]    queue      queue within the slice
[15:8]   seq        issue stamp
[21:16]  core       global core number
[23:22]  mode       mode at dequeue
[31:24]  (zero)
=======  =========  ========================

Credit rules
------------

Every credit link starts with no credits after reset. One pulse on a credit
wire returns one credit, and a wire pulses at most once a cycle.

- Request credits. The top returns 4 request credits to each port, one a
  cycle, starting once every slice has raised ``link_ready``. A port may send
  one request a cycle while it holds a credit, and each request uses one. The
  top returns a credit each time a request leaves its FIFO.
- Response credits. A mesh stop returns the depth of its response buffer, at
  most 15 credits, and only after it has received its first request credit.
  The top sends a response to port ``p`` only with a credit of port ``p``,
  and the mesh stop returns a credit each time it frees a buffer entry.
- Credit reservation. X1 takes a request from port ``p`` only while a
  response credit of port ``p`` is free, and reserves it for that request's
  response. Each request therefore has its response credit before it leaves
  its FIFO, and no response ever waits for one.
- Answer buffer. Answers made by the top itself (RETRY, BAD_TAG, BAD_OP) wait
  in a 2-entry buffer per port. X1 takes a request from port ``p`` only
  while that buffer, counting answers already on their way to it, has room
  for one more. R1 serves the buffer in its round robin with the four slices.
- Slice responses. The top sends slice ``s`` a request only while fewer than
  8 responses of slice ``s`` are unclaimed, counting requests in X1, X2 and
  in the slice. A REL waits for this room even when the top then answers it
  itself. Its response FIFO for each slice has 8 entries, so a slice never
  waits and its links carry no credit.
- Fabric. The feedthrough passes valid, data and credit through unchanged,
  one register per slice on each net. The block keeps no fabric credits.

Reset
-----

``rst_n`` is synchronous and must be held low for at least 16 cycles. The
top registers it twice and each slice once more. During reset and the
slices' 128-cycle initialization the top returns no credits, and a request
presented then is ignored. A mesh stop is reset by the same ``rst_n``, so
both ends restart with no credits. The first request credit of every port
is at the pins 133 cycles after the first cycle in which ``rst_n`` is high.
The fabric feedthrough registers are not reset and keep passing beats
through a reset of this block.

Where requests meet
-------------------

Requests of one port are taken in the order they arrive. Requests of
different ports meet at each slice's X1 arbiter, which serves the eight ports
in round robin. From X1 on, one slice runs its requests in X1 order. The
order in which two slices run their requests is free.

=====================================  ===================================================================
Shared resource                        Outcome
=====================================  ===================================================================
one queue, ENQ then DEQ                the DEQ sees the ENQ's descriptor, however close behind (forwarding); FIFO order per queue holds in X1 order
one queue, two DEQs                    each pops a different item, in X1 order
one queue, DEQ and GDEQ                as two DEQs, in X1 order
the last free descriptor slot          the ENQ first in X1 order gets it, later ENQs get FULL until a DEQ in the same slice frees one
a slot freed by a DEQ                  an ENQ one cycle behind the DEQ can take it
the last free tag of a slice           the DEQ or GDEQ first in X1 order reserves it, later ones get RETRY at once
a tag released and dequeued            a tag is free again from the cycle in which its REL's OK response is at the output pins, so an uncontended DEQ at the input pins from the cycle before that on can reuse it
one tag, two RELs                      the first is sent to the slice; the second, while the first is in flight, gets RETRY; after an OK, BAD_TAG
an ATOMIC flow, two cores              the first DEQ in X1 order takes ownership, the other gets LOCKED until the owner's last item is released
an ORDERED flow                        sequence stamps follow X1 order of the dequeues; releases may come in any order and each advances the release count by one
one group, two GDEQs                   picked in X1 order, each seeing the other's pop
GDEQ behind an ENQ to its group        counts the ENQ as work only if the ENQ gets a slot
a flow and a CFG of its mode           the CFG acts at its place in X1 order; the flow must be drained by software first, and items dequeued before it keep their in-flight stamps
a response credit and the answer       see the credit rules; a request never leaves its FIFO without one
=====================================  ===================================================================
