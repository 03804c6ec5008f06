diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -95,7 +95,7 @@
 RETRY      4       no free tag in the slice, or a release of this tag is still in flight
 BAD_TAG    5       REL of a tag that is not held, or held by another core
 BAD_OP     6       undefined opcode, CFG from a port other than 0, or a CFG that sets mode 3
-(free)     7       never sent; kept for the release-order check of the late change
+BAD_SEQ    7       REL out of order, whose sequence number is not the flow's release count
 =========  ======  ==================================================================
 
 Client request
@@ -142,13 +142,16 @@
 [5:3]    core       core of the request
 [14:6]   tag        DEQ and GDEQ with OK: the tag of the item; REL: the request's tag; else 0
 [15]     (zero)
-[79:16]  data       DEQ and GDEQ with OK: the descriptor; REL with OK: see below; else 0
+[79:16]  data       DEQ and GDEQ with OK: the descriptor; REL with OK or BAD_SEQ: see below; else 0
 =======  =========  ==================================================================
 
 A REL answered OK carries the sequence number of the released item in
 ``data[7:0]`` and the flow's release count after the release in
-``data[15:8]``. Other data bits are 0. Items of a PARALLEL flow carry
-sequence number 0, and their release leaves the counts alone.
+``data[15:8]``. A REL answered BAD_SEQ carries the same two fields, and its
+release count is the one that the dropped release left unchanged, so that
+software can tell which item the flow waits for. Other data bits are 0.
+Items of a PARALLEL flow carry sequence number 0, and their release leaves
+the counts alone.
 
 Configuration registers
 -----------------------
@@ -187,12 +190,37 @@
   slice.
 - REL: BAD_TAG from the top when the tag is not held, RETRY from the top
   when a release of the tag is in flight, BAD_TAG from the slice when the
-  releasing core is not the core that dequeued the item, else OK. An OK on
-  an ORDERED or ATOMIC flow advances its release count by one, and on an
-  ATOMIC flow clears the owner once the release count equals the issue
-  count. The top frees the tag on OK and keeps it otherwise.
+  releasing core is not the core that dequeued the item, else BAD_SEQ from
+  the slice when the release is out of order (below), else OK. An OK on an
+  item that was dequeued as ORDERED or ATOMIC advances the flow's release
+  count by one, and on an ATOMIC flow clears the owner once the release
+  count equals the issue count. The top frees the tag on OK and keeps it
+  otherwise.
+- REL order. The release is checked when the item's mode at dequeue (kept
+  in its in-flight entry) is ORDERED or ATOMIC and equals the flow's mode at
+  the release. It is out of order when the item's sequence number differs
+  from the flow's release count, as left by every operation ahead of it. A
+  release out of order is dropped: the release count, the owner and the
+  held state of the flow stay as they are, and the tag stays held. Items
+  dequeued under another mode than the flow's present one are not checked,
+  and they advance the count as the mode at dequeue says. This is the
+  outcome of a mode write on a flow that was not drained, which the CFG
+  rule below forbids, and it can leave the releases of the flow's new items
+  dropped for good.
 - CFG: BAD_OP from the top when it comes from a port other than 0, BAD_OP
-  from the slice when it sets mode 3 (nothing is written), else OK.
+  from the slice when it sets mode 3 (nothing is written), else OK. A mode
+  write is allowed only on a drained flow, where every item dequeued from it
+  has been released with OK. A release of an item dequeued before a mode
+  write that kept the mode (ATOMIC to ATOMIC, say) has an undefined outcome.
+
+Software must release the items of an ORDERED or ATOMIC flow in the order
+in which they were dequeued. A release answered BAD_SEQ must not block the
+core: it sends the REL again once the earlier item's release is answered
+OK, and the resent REL is checked again. Tags are shared by all the queues
+of a slice (128 each), so software also bounds the items in flight of each
+flow. An item that is never released holds back every later release of its
+flow, and once a slice's tags are all held, every DEQ and GDEQ to it is
+answered RETRY.
 
 Group pick
 ----------
@@ -336,9 +364,9 @@
 a slot freed by a DEQ                  an ENQ one cycle behind the DEQ can take it
 the last free tag of a slice           the DEQ or GDEQ first in X1 order reserves it, later ones get RETRY at once
 a tag released and dequeued            a tag is free again from the cycle in which its REL's OK response is at the output pins, so an uncontended DEQ at the input pins from the cycle before that on can reuse it
-one tag, two RELs                      the first is sent to the slice; the second, while the first is in flight, gets RETRY; after an OK, BAD_TAG
+one tag, two RELs                      the first is sent to the slice; the second, while the first is in flight, gets RETRY; after an OK, BAD_TAG; after a BAD_SEQ the tag stays held, and the second is checked again
 an ATOMIC flow, two cores              the first DEQ in X1 order takes ownership, the other gets LOCKED until the owner's last item is released
-an ORDERED flow                        sequence stamps follow X1 order of the dequeues; releases may come in any order and each advances the release count by one
+an ORDERED flow                        sequence stamps follow X1 order of the dequeues; releases are taken in X1 order, and a release whose stamp is not the release count is answered BAD_SEQ and dropped
 one group, two GDEQs                   picked in X1 order, each seeing the other's pop
 GDEQ behind an ENQ to its group        counts the ENQ as work only if the ENQ gets a slot
 a flow and a CFG of its mode           the CFG acts at its place in X1 order; the flow must be drained by software first, and items dequeued before it keep their in-flight stamps
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -827,17 +827,35 @@
 
 After sign-off the flow unit must drop a release whose sequence number
 differs from the release count of its flow, and flag it in the response
-status. We keep this change cheap:
+status. The change is made as an ECO on the frozen slice, and the frozen
+RTL, scripts and this note stay as they were signed off.
 
-- The sequence number already travels to ``slice_flow`` with every REL, and
-  the release count is already read there in S1. The check is an 8-bit
-  compare that gates the count and owner writes and picks the status.
-- Status 7 is left free for the flag.
-- PARALLEL items carry 0 and their counts stay 0, so they pass the check
-  without a special case.
+- ``slice_flow`` compares the REL's sequence number with the forwarded
+  release count in S1, the same value that the count update uses, so a
+  release right behind a dropped one sees the unchanged count.
+- The check applies when the item's mode at dequeue is ORDERED or ATOMIC
+  and equals the flow's present mode. Items dequeued under another mode
+  exist only after a mode write on a flow that was not drained, which the
+  interface forbids. They are released without the check and advance the
+  count as their mode at dequeue says, which can leave the new items'
+  releases dropped for good.
+- A dropped release gates the count and owner writes, so the flow word and
+  the held bit that the group pick reads stay as they were. It is answered
+  BAD_SEQ (status 7), which fits the 3-bit status, and the response carries
+  the sequence number and the unchanged release count as an OK release
+  does. BAD_TAG takes priority over BAD_SEQ.
+- PARALLEL items carry sequence number 0 and leave the counts at 0, so they
+  are never dropped.
 - The top keeps a tag whose release is answered with anything but OK, so a
   dropped release can be sent again once its turn comes, and the top needs
   no change.
-- The slice leaves room beside ``slice_flow`` for the new cells. The 3% of
-  cell instances that may move outside the cone of the change is about 750
-  in a slice, far more than the compare needs.
+
+The slice keeps its outline, pins and pin order, and all four instances
+take the one changed master. The ECO synthesizes the patched RTL with the
+slice's settings, finds the registers whose next state changed, and copies
+their new cones into the routed database. The group pick's held and single
+bits of every queue read the new flow word, so their 512 registers are
+part of the cone. Every other cell stays locked in its place while the new
+cells are placed and routed. At most 3% of the cell instances outside the
+cone may move. The compare lengthens the flow word's forwarding path, which
+is not the next-pointer loop, and the ECO's own sign-off shows its slack.
