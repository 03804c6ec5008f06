diff -ruN a/rtl/slice/slice_flow.v b/rtl/slice/slice_flow.v
--- a/rtl/slice/slice_flow.v
+++ b/rtl/slice/slice_flow.v
@@ -44,6 +44,7 @@
     localparam MODE_ATOMIC    = 2'd2;
     localparam STATUS_OK      = 3'd0;
     localparam STATUS_BAD_TAG = 3'd5;
+    localparam STATUS_BAD_SEQ = 3'd7;
 
     // Flow half word: release [24:17], issue [16:9], owner [8:3], owner valid [2], mode [1:0].
     reg  [24:0] s2_flow;
@@ -74,14 +75,17 @@
     // REL
     wire release_ok        = s1_release & s1_core_match;
     wire release_sequenced = (s1_release_mode == MODE_ORDERED) | (s1_release_mode == MODE_ATOMIC);
-    wire advance           = release_ok & release_sequenced;
+    wire release_checked   = release_sequenced & (s1_release_mode == mode);
+    wire release_late      = release_checked & (s1_release_sequence != released);
+    wire advance           = release_ok & release_sequenced & ~release_late;
 
     wire [7:0] release_next = released + {7'd0, advance};
 
     // The owner keeps the flow until it has released every item it took.
     wire release_owner = advance & (s1_release_mode == MODE_ATOMIC) & (release_next == issue);
 
-    assign s1_release_status = release_ok ? STATUS_OK : STATUS_BAD_TAG;
+    // A release out of order is dropped. Items dequeued under another mode skip the check, as before.
+    assign s1_release_status = ~release_ok ? STATUS_BAD_TAG : (release_late ? STATUS_BAD_SEQ : STATUS_OK);
 
     // NEW FLOW WORD
     wire       owner_valid_next = own | (owner_valid & ~release_owner);
diff -ruN a/rtl/slice/slice_pipe.v b/rtl/slice/slice_pipe.v
--- a/rtl/slice/slice_pipe.v
+++ b/rtl/slice/slice_pipe.v
@@ -87,6 +87,7 @@
     localparam STATUS_FULL   = 3'd2;
     localparam STATUS_LOCKED = 3'd3;
     localparam STATUS_BAD_OP = 3'd6;
+    localparam STATUS_BAD_SEQ = 3'd7;
     localparam MODE_ATOMIC   = 2'd2;
 
     // S0 LINK REGISTER
@@ -313,7 +314,8 @@
     assign s2_enqueue_ok = s2_ok & (s2_opcode == OP_ENQ);
     assign s2_pop_ok     = s2_ok & ((s2_opcode == OP_DEQ) | (s2_opcode == OP_GDEQ));
 
-    wire s2_release_ok = s2_ok & (s2_opcode == OP_REL);
+    // A dropped release answers with the same fields as an accepted one.
+    wire s2_release_answer = s2_valid & (s2_opcode == OP_REL) & ((s2_status == STATUS_OK) | (s2_status == STATUS_BAD_SEQ));
 
     // The new head of a DEQ is the next pointer of the slot it popped.
     wire [9:0] s2_head_now = s2_pop_ok ? s2_next_slot : s2_head;
@@ -328,7 +330,7 @@
 
     // RESPONSE DATA
     wire [63:0] s2_data = s2_pop_ok ? s2_descriptor
-                        : (s2_release_ok ? {48'd0, s2_release, s2_sequence} : 64'd0);
+                        : (s2_release_answer ? {48'd0, s2_release, s2_sequence} : 64'd0);
 
     // S3 LINK RESPONSE REGISTER
     always @(posedge clk) begin
