diff --git a/tb/wqs_bench_pkg.sv b/tb/wqs_bench_pkg.sv
index 4b72c9f..bbabe48 100644
--- a/tb/wqs_bench_pkg.sv
+++ b/tb/wqs_bench_pkg.sv
@@ -378,10 +378,16 @@ package wqs_bench_pkg;
     endfunction
 
     // Releases take the cores in turn, so that one core holding many tags
-    // does not keep the others waiting behind it.
+    // does not keep the others waiting behind it. Items that the release
+    // order check will judge then move behind the others, in the order of
+    // their flows, so that each comes in its turn.
     function void push_releases(int port);
       int g;
       int most;
+      int cores[$];
+      int tags[$];
+      int keys[$];
+      int position;
       most = 0;
       for (int c = 0; c < CORES; c++)
         if (held_tags[global_core(port, 3'(c))].size() > most)
@@ -389,8 +395,37 @@ package wqs_bench_pkg;
       for (int i = 0; i < most; i++)
         for (int c = 0; c < CORES; c++) begin
           g = global_core(port, 3'(c));
-          if (i < held_tags[g].size())
-            void'(push(port, c, OP_REL, 0, held_tags[g][i], 0, ST_OK));
+          if (i < held_tags[g].size()) begin
+            position = keys.size();
+            while (position > 0 && keys[position - 1] > release_key(held_tags[g][i]))
+              position--;
+            cores.insert(position, c);
+            tags.insert(position, held_tags[g][i]);
+            keys.insert(position, release_key(held_tags[g][i]));
+          end
+        end
+      foreach (tags[i])
+        void'(push(port, cores[i], OP_REL, 0, tags[i], 0, ST_OK));
+    endfunction
+
+    // 0 for a release that is never dropped, else one more than the number
+    // of releases of its flow still due before it
+    function int release_key(int t);
+      int q;
+      if (!exact_mode || model.tag_mode[t] == MODE_PARALLEL || model.tag_mode[t] != model.mode[model.tag_queue[t]])
+        return 0;
+      q = model.tag_queue[t];
+      return 1 + (model.tag_seq[t] - model.release_count[q] + 256) % 256;
+    endfunction
+
+    // A release that was dropped goes behind the core's other tags, so a
+    // core never keeps sending the one release whose turn has not come.
+    function void requeue_tag(int core_number, int t);
+      for (int i = 0; i < held_tags[core_number].size(); i++)
+        if (held_tags[core_number][i] == t) begin
+          held_tags[core_number].delete(i);
+          held_tags[core_number].push_back(t);
+          break;
         end
     endfunction
 
@@ -580,14 +615,16 @@ package wqs_bench_pkg;
             fault({where, ": tag of another slice"});
         end
         OP_REL: begin
-          if (!(rsp.status inside {ST_OK, ST_RETRY, ST_BAD_TAG}))
+          if (!(rsp.status inside {ST_OK, ST_RETRY, ST_BAD_TAG, ST_BAD_SEQ}))
             fault({where, ": illegal status for REL"});
           if (rsp.tag != r.tag)
             fault({where, ": REL answer echoes the request's tag"});
-          if (rsp.status != ST_OK && rsp.data != 0)
-            fault({where, ": REL without OK carries no data"});
-          if (rsp.status == ST_OK && rsp.data[63:16] != 0)
+          if (rsp.status != ST_OK && rsp.status != ST_BAD_SEQ && rsp.data != 0)
+            fault({where, ": REL without OK or BAD_SEQ carries no data"});
+          if ((rsp.status == ST_OK || rsp.status == ST_BAD_SEQ) && rsp.data[63:16] != 0)
             fault({where, ": REL data above bit 15 is zero"});
+          if (rsp.status == ST_BAD_SEQ && rsp.data[7:0] == rsp.data[15:8])
+            fault({where, ": BAD_SEQ for a sequence that equals the release count"});
         end
         OP_CFG: begin
           if (rsp.status != ST_OK && rsp.status != ST_BAD_OP)
@@ -700,7 +737,10 @@ package wqs_bench_pkg;
                 items[held_item[t]].stamp = rsp.data[7:0];
                 items[held_item[t]].release_count = rsp.data[15:8];
                 items[held_item[t]].released = 1;
-                if (items[held_item[t]].deq_mode == MODE_PARALLEL && rsp.data != 0)
+                // A release of an item taken before a mode write moves the
+                // count of a flow that is PARALLEL now, so only the model
+                // knows the count when it predicts the answers.
+                if (items[held_item[t]].deq_mode == MODE_PARALLEL && (rsp.data[7:0] != 0 || (!exact_mode && rsp.data != 0)))
                   fault({where, ": release of a PARALLEL item carries sequence 0 and count 0"});
               end
               held_core[t] = 0;
@@ -711,7 +751,14 @@ package wqs_bench_pkg;
                 break;
               end
           end
-          if (!exact_mode && rsp.status != ST_OK)
+          if (rsp.status == ST_BAD_SEQ) begin
+            if (held_core[t] != core_number + 1)
+              fault({where, ": BAD_SEQ for a core that does not hold the tag"});
+            else if (items.exists(held_item[t]) && items[held_item[t]].deq_mode == MODE_PARALLEL)
+              fault({where, ": BAD_SEQ for a PARALLEL item"});
+            requeue_tag(core_number, t);
+          end
+          if (!exact_mode && rsp.status != ST_OK && rsp.status != ST_BAD_SEQ)
             fault({where, ": release by the holder with no other release in flight"});
         end
 
@@ -790,7 +837,14 @@ package wqs_bench_pkg;
 
     function command_t release_command(int port, int core);
       int t;
-      t = held_tags[global_core(port, 3'(core))][0];
+      int g;
+      g = global_core(port, 3'(core));
+      t = held_tags[g][0];
+      foreach (held_tags[g][i])
+        if (release_key(held_tags[g][i]) <= 1) begin
+          t = held_tags[g][i];
+          break;
+        end
       return make_command(port, core, OP_REL, random_below(QUEUES), t, next_random());
     endfunction
 
diff --git a/tb/wqs_ref_pkg.sv b/tb/wqs_ref_pkg.sv
index dd7c39d..15b8c82 100644
--- a/tb/wqs_ref_pkg.sv
+++ b/tb/wqs_ref_pkg.sv
@@ -15,6 +15,7 @@ package wqs_ref_pkg;
   localparam logic [2:0] ST_RETRY   = 3'd4;
   localparam logic [2:0] ST_BAD_TAG = 3'd5;
   localparam logic [2:0] ST_BAD_OP  = 3'd6;
+  localparam logic [2:0] ST_BAD_SEQ = 3'd7;
 
   localparam int MODE_PARALLEL = 0;
   localparam int MODE_ORDERED  = 1;
@@ -101,6 +102,7 @@ package wqs_ref_pkg;
       ST_RETRY:   return "RETRY";
       ST_BAD_TAG: return "BAD_TAG";
       ST_BAD_OP:  return "BAD_OP";
+      ST_BAD_SEQ: return "BAD_SEQ";
       default:    return $sformatf("ST%0d", status);
     endcase
   endfunction
@@ -284,6 +286,17 @@ package wqs_ref_pkg;
       end
     endfunction
 
+    // The release-order check applies only while the flow is still in the
+    // ORDERED or ATOMIC mode that the item was dequeued in. A release that
+    // meets a mode write is judged as before the check.
+    function bit out_of_turn(int t);
+      int q;
+      q = tag_queue[t];
+      if (tag_mode[t] == MODE_PARALLEL || tag_mode[t] != mode[q])
+        return 0;
+      return tag_seq[t] != release_count[q];
+    endfunction
+
     // One request at its place in X1 order; returns the expected response. A
     // DEQ or GDEQ that reserves a tag is remembered under its request number.
     function response_t apply(request_t r, int request_id);
@@ -356,6 +369,13 @@ package wqs_ref_pkg;
           end else if (tag_core[t] != global_core) begin
             e.status = ST_BAD_TAG;
             release_in_flight[t] = 1;
+          end else if (out_of_turn(t)) begin
+            // dropped: counts, owner and tag stay as they are
+            q = tag_queue[t];
+            e.status = ST_BAD_SEQ;
+            e.data[7:0] = 8'(tag_seq[t]);
+            e.data[15:8] = 8'(release_count[q]);
+            release_in_flight[t] = 1;
           end else begin
             q = tag_queue[t];
             if (tag_mode[t] != MODE_PARALLEL) begin
diff --git a/tb/wqs_tb.sv b/tb/wqs_tb.sv
index 022e695..4a8edfa 100644
--- a/tb/wqs_tb.sv
+++ b/tb/wqs_tb.sv
@@ -186,6 +186,7 @@ module wqs_tb;
 
   // RUNS
   `include "wqs_tb_runs.svh"
+  `include "wqs_tb_late.svh"
 
   // START
   initial begin
@@ -223,7 +224,16 @@ module wqs_tb;
       "uniform":    run_uniform();
       "hot_queue":  run_hot_queue();
       "latency":    run_latency();
-      "flows":      run_flows();
+      "flows": begin
+        run_flows();
+        restart_block();
+        late_change_cases();
+        drop_retry_cases();
+        drain(1);
+        bench.check_items(1);
+      end
+      "late_change": run_late_change();
+      "drop_retry": run_drop_retry();
       "groups":     run_groups();
       "config":     run_config();
       "exhaustion": run_exhaustion();
diff --git a/tb/wqs_tb_late.svh b/tb/wqs_tb_late.svh
new file mode 100644
index 0000000..9735bbd
--- /dev/null
+++ b/tb/wqs_tb_late.svh
@@ -0,0 +1,411 @@
+  // LATE CHANGE
+  // A REL is dropped with BAD_SEQ when its sequence differs from the release
+  // count of its flow, while the flow is still in the ORDERED or ATOMIC mode
+  // that the item was dequeued in. Each case below names the finding of the
+  // design review that it answers.
+
+  // DEQ count items of one queue from one port, a core each in turn; the
+  // tags come back in sequence order
+  task automatic take_items(int port, int queue, int count, int first_core, output int tags[$]);
+    int ids[$];
+    tags.delete();
+    for (int i = 0; i < count; i++)
+      ids.push_back(bench.push(port, (first_core + i) % CORES, OP_DEQ, queue, 0, 0, ST_OK));
+    wait_idle();
+    foreach (ids[i])
+      tags.push_back(bench.kept_response[ids[i]].tag);
+  endtask
+
+  // REL with its status and, for OK and BAD_SEQ, the sequence and count fields
+  task automatic release_check(int port, int core, int tag, int want, int stamp, int count);
+    response_t rsp;
+    call(port, core, OP_REL, 0, tag, 0, want, rsp);
+    if ((want == ST_OK || want == ST_BAD_SEQ) &&
+        (rsp.data[7:0] != 8'(stamp) || rsp.data[15:8] != 8'(count) || rsp.data[63:16] != 0))
+      bench.fault($sformatf("REL of tag %0d answered %s with sequence %0d and count %0d, not %0d and %0d",
+                            tag, status_name(rsp.status), rsp.data[7:0], rsp.data[15:8], stamp, count));
+  endtask
+
+  task automatic set_mode(int queue, int mode);
+    response_t rsp;
+    call(0, 7, OP_CFG, queue, 0, cfg_word(0, 0, mode, 0, 1), ST_OK, rsp);
+  endtask
+
+  // LC6, LC7: fields of a dropped release, BAD_TAG before BAD_SEQ, and a
+  // resent release judged again
+  task automatic late_fields();
+    response_t rsp;
+    int tags[$];
+    int q;
+    q = QUEUES_PER_SLICE + 130;
+    configure(q, 0, 1, MODE_ORDERED);
+    bench.fill(2, q, 4);
+    wait_idle();
+    take_items(2, q, 4, 0, tags);
+
+    release_check(2, 2, tags[2], ST_BAD_SEQ, 2, 0);
+    release_check(2, 5, tags[2], ST_BAD_TAG, 0, 0);
+    release_check(3, 2, tags[2], ST_BAD_TAG, 0, 0);
+    release_check(2, 6, tags[0], ST_BAD_TAG, 0, 0);
+    release_check(2, 0, tags[0], ST_OK, 0, 1);
+    release_check(2, 2, tags[2], ST_BAD_SEQ, 2, 1);
+    release_check(2, 3, tags[3], ST_BAD_SEQ, 3, 1);
+    release_check(2, 1, tags[1], ST_OK, 1, 2);
+    release_check(2, 2, tags[2], ST_OK, 2, 3);
+    release_check(2, 3, tags[3], ST_OK, 3, 4);
+    release_check(2, 3, tags[3], ST_BAD_TAG, 0, 0);
+
+    // ATOMIC: a dropped release keeps the owner
+    q = QUEUES_PER_SLICE + 131;
+    configure(q, 0, 1, MODE_ATOMIC);
+    bench.fill(2, q, 4);
+    wait_idle();
+    call(2, 4, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    call(2, 4, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[1] = rsp.tag;
+    release_check(2, 4, tags[1], ST_BAD_SEQ, 1, 0);
+    call(2, 5, OP_DEQ, q, 0, 0, ST_LOCKED, rsp);
+    release_check(2, 4, tags[0], ST_OK, 0, 1);
+    call(2, 5, OP_DEQ, q, 0, 0, ST_LOCKED, rsp);
+    release_check(2, 4, tags[1], ST_OK, 1, 2);
+    call(2, 5, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    release_check(2, 5, rsp.tag, ST_OK, 2, 3);
+  endtask
+
+  // LC1, LC2: a release whose flow changed mode after the DEQ is not judged,
+  // and advances the count by the mode it was dequeued in
+  task automatic late_mode_writes();
+    response_t rsp;
+    int tags[$];
+    int q;
+
+    // ORDERED item out across a write to PARALLEL
+    q = 2 * QUEUES_PER_SLICE + 140;
+    configure(q, 0, 1, MODE_ORDERED);
+    bench.fill(3, q, 6);
+    wait_idle();
+    take_items(3, q, 6, 0, tags);
+    for (int i = 0; i < 5; i++)
+      release_check(3, i, tags[i], ST_OK, i, i + 1);
+    set_mode(q, MODE_PARALLEL);
+    release_check(3, 5, tags[5], ST_OK, 5, 1);
+    release_check(3, 5, tags[5], ST_BAD_TAG, 0, 0);
+    set_mode(q, MODE_PARALLEL);
+
+    // ORDERED to ATOMIC, and ATOMIC to ORDERED
+    q = 2 * QUEUES_PER_SLICE + 141;
+    configure(q, 0, 1, MODE_ORDERED);
+    bench.fill(3, q, 4);
+    wait_idle();
+    take_items(3, q, 3, 0, tags);
+    release_check(3, 0, tags[0], ST_OK, 0, 1);
+    set_mode(q, MODE_ATOMIC);
+    release_check(3, 2, tags[2], ST_OK, 2, 1);
+    release_check(3, 1, tags[1], ST_OK, 1, 2);
+    set_mode(q, MODE_ATOMIC);
+    call(3, 6, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    bench.fill(3, q, 2);
+    wait_idle();
+    call(3, 6, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[1] = rsp.tag;
+    set_mode(q, MODE_ORDERED);
+    release_check(3, 6, tags[1], ST_OK, 1, 1);
+    release_check(3, 6, tags[0], ST_OK, 0, 2);
+    set_mode(q, MODE_ORDERED);
+
+    // PARALLEL item out across a write to ORDERED, released after an
+    // ORDERED item has moved the count
+    q = 2 * QUEUES_PER_SLICE + 142;
+    bench.fill(3, q, 4);
+    wait_idle();
+    call(3, 0, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    release_check(3, 0, tags[0], ST_OK, 0, 0);
+    call(3, 0, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    set_mode(q, MODE_ORDERED);
+    call(3, 1, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[1] = rsp.tag;
+    release_check(3, 1, tags[1], ST_OK, 0, 1);
+    release_check(3, 0, tags[0], ST_OK, 0, 1);
+    call(3, 2, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    release_check(3, 2, rsp.tag, ST_OK, 1, 2);
+    set_mode(q, MODE_PARALLEL);
+  endtask
+
+  // LC3: two or three RELs of one flow, and a DEQ of it, 0 to 3 idle cycles
+  // apart from one port
+  task automatic late_back_to_back();
+    int tags[$];
+    int q;
+    int next;
+    longint start;
+    q = 2 * QUEUES_PER_SLICE + 150;
+    configure(q, 0, 1, MODE_ORDERED);
+    next = 0;
+    for (int gap = 0; gap < 4; gap++)
+      for (int pattern = 0; pattern < 4; pattern++) begin
+        bench.fill(4, q, 4);
+        wait_idle();
+        take_items(4, q, 3, 0, tags);
+        wait_credits(4, REQUEST_CREDITS);
+        start = bench.cycle + 1;
+        case (pattern)
+          0: begin
+            void'(bench.push_at(4, 0, OP_REL, 0, tags[0], 0, ST_OK, start, 7'h0));
+            void'(bench.push_at(4, 1, OP_REL, 0, tags[1], 0, ST_OK, start + gap + 1, 7'h0));
+            void'(bench.push_at(4, 2, OP_REL, 0, tags[2], 0, ST_OK, start + 2 * gap + 2, 7'h0));
+          end
+          1: begin
+            void'(bench.push_at(4, 1, OP_REL, 0, tags[1], 0, ST_BAD_SEQ, start, 7'h0));
+            void'(bench.push_at(4, 0, OP_REL, 0, tags[0], 0, ST_OK, start + gap + 1, 7'h0));
+            void'(bench.push_at(4, 2, OP_REL, 0, tags[2], 0, ST_BAD_SEQ, start + 2 * gap + 2, 7'h0));
+          end
+          2: begin
+            void'(bench.push_at(4, 0, OP_REL, 0, tags[0], 0, ST_OK, start, 7'h0));
+            void'(bench.push_at(4, 2, OP_REL, 0, tags[2], 0, ST_BAD_SEQ, start + gap + 1, 7'h0));
+            void'(bench.push_at(4, 1, OP_REL, 0, tags[1], 0, ST_OK, start + 2 * gap + 2, 7'h0));
+          end
+          default: begin
+            void'(bench.push_at(4, 0, OP_REL, 0, tags[0], 0, ST_OK, start, 7'h0));
+            void'(bench.push_at(4, 3, OP_DEQ, q, 0, 0, ST_OK, start + gap + 1, 7'h0));
+            void'(bench.push_at(4, 1, OP_REL, 0, tags[1], 0, ST_OK, start + 2 * gap + 2, 7'h0));
+          end
+        endcase
+        wait_idle();
+        release_all(4);
+        drain(0);
+      end
+  endtask
+
+  // LC5: one slow item holds up every later release of its flow, the tags
+  // of the slice run out, and all of them come back once it is released
+  task automatic late_tags();
+    response_t rsp;
+    int tags[$];
+    int q;
+    q = QUEUES_PER_SLICE + 160;
+    configure(q, 0, 1, MODE_ORDERED);
+    bench.fill(5, q, TAGS_PER_SLICE + 4);
+    wait_idle();
+    take_items(5, q, TAGS_PER_SLICE, 0, tags);
+    foreach (tags[i])
+      if (i % 37 == 5)
+        release_check(5, i % CORES, tags[i], ST_BAD_SEQ, i, 0);
+    call(5, 1, OP_DEQ, q, 0, 0, ST_RETRY, rsp);
+    call(5, 2, OP_GDEQ, QUEUES_PER_SLICE, 0, 0, ST_RETRY, rsp);
+    release_check(5, 0, tags[0], ST_OK, 0, 1);
+    for (int i = 1; i < TAGS_PER_SLICE; i++)
+      void'(bench.push(5, i % CORES, OP_REL, 0, tags[i], 0, ST_OK));
+    wait_idle();
+    if (bench.model.free_tags(1) != TAGS_PER_SLICE)
+      bench.fault($sformatf("%0d tags of slice 1 free after every release", bench.model.free_tags(1)));
+    take_items(5, q, 4, 0, tags);
+    release_all(5);
+  endtask
+
+  // LC8: a GDEQ right behind a dropped release of a held ATOMIC flow passes
+  // it over, and so does one behind the same release sent again
+  task automatic late_held();
+    response_t rsp;
+    int tags[2];
+    int atomic_queue;
+    int other_queue;
+    int group;
+    longint start;
+    atomic_queue = 2 * QUEUES_PER_SLICE + 170;
+    other_queue = 2 * QUEUES_PER_SLICE + 171;
+    group = 12;
+    configure(atomic_queue, group, 2, MODE_ATOMIC);
+    configure(other_queue, group, 1, MODE_PARALLEL);
+    for (int gap = 0; gap < 3; gap++) begin
+      bench.fill(4, atomic_queue, 3);
+      bench.fill(4, other_queue, 3);
+      wait_idle();
+      call(4, 0, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
+      tags[0] = rsp.tag;
+      call(4, 0, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
+      tags[1] = rsp.tag;
+      for (int i = 0; i < 2; i++) begin
+        wait_credits(4, 2);
+        start = bench.cycle + 1;
+        void'(bench.push_at(4, 0, OP_REL, 0, tags[1], 0, ST_BAD_SEQ, start, 7'h0));
+        void'(bench.push_at(4, 1 + i, OP_GDEQ, 2 * QUEUES_PER_SLICE + group, 0, 0, ST_OK, start + gap + 1, 7'h0));
+        wait_idle();
+      end
+      call(4, 3, OP_DEQ, atomic_queue, 0, 0, ST_LOCKED, rsp);
+      call(4, 4, OP_GDEQ, 2 * QUEUES_PER_SLICE + group, 0, 0, ST_OK, rsp);
+      call(4, 5, OP_GDEQ, 2 * QUEUES_PER_SLICE + group, 0, 0, ST_LOCKED, rsp);
+      release_all(4);
+      drain(0);
+    end
+  endtask
+
+  // PIPELINE MODEL COUNTEREXAMPLES
+  // One case for each bad variant of the pipeline model's late change,
+  // after its trace. Two RELs of one core cannot be in flight at once here,
+  // so two cores of an ORDERED flow stand in for the one ATOMIC owner of a
+  // trace where needed.
+
+  // CHECK_FORWARDED_COUNT: REL seq 0 and REL seq 1 of one flow back to back,
+  // and one idle cycle apart; the second must see the count of the first
+  task automatic check_forwarded_count();
+    int tags[$];
+    int q;
+    longint start;
+    q = 3 * QUEUES_PER_SLICE + 182;
+    configure(q, 0, 1, MODE_ORDERED);
+    for (int gap = 0; gap < 2; gap++) begin
+      bench.fill(6, q, 2);
+      wait_idle();
+      take_items(6, q, 2, 0, tags);
+      wait_credits(6, REQUEST_CREDITS);
+      start = bench.cycle + 1;
+      void'(bench.push_at(6, 0, OP_REL, 0, tags[0], 0, ST_OK, start, 7'h0));
+      void'(bench.push_at(6, 1, OP_REL, 0, tags[1], 0, ST_OK, start + gap + 1, 7'h0));
+      wait_idle();
+    end
+  endtask
+
+  // DROP_KEEPS_COUNT: the ATOMIC owner takes two items and releases the
+  // second; the answer carries the count as it was, and the owner stays
+  task automatic drop_keeps_count();
+    response_t rsp;
+    int tags[2];
+    int q;
+    q = 3 * QUEUES_PER_SLICE + 183;
+    configure(q, 0, 1, MODE_ATOMIC);
+    bench.fill(6, q, 3);
+    wait_idle();
+    call(6, 1, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    call(6, 1, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[1] = rsp.tag;
+    release_check(6, 1, tags[1], ST_BAD_SEQ, 1, 0);
+    call(6, 2, OP_DEQ, q, 0, 0, ST_LOCKED, rsp);
+    release_check(6, 1, tags[0], ST_OK, 0, 1);
+    release_check(6, 1, tags[1], ST_OK, 1, 2);
+    call(6, 2, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    release_check(6, 2, rsp.tag, ST_OK, 2, 3);
+  endtask
+
+  // CHECK_IN_DEQUEUE_MODE: one core takes two items of an ORDERED flow, the
+  // flow is set PARALLEL, and the later item's release must pass
+  task automatic check_in_dequeue_mode();
+    response_t rsp;
+    int tags[2];
+    int q;
+    q = 3 * QUEUES_PER_SLICE + 184;
+    configure(q, 0, 1, MODE_ORDERED);
+    bench.fill(6, q, 2);
+    wait_idle();
+    call(6, 1, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    call(6, 1, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[1] = rsp.tag;
+    set_mode(q, MODE_PARALLEL);
+    release_check(6, 1, tags[1], ST_OK, 1, 1);
+    release_check(6, 1, tags[0], ST_OK, 0, 2);
+    set_mode(q, MODE_PARALLEL);
+  endtask
+
+  // A dropped release followed by the one whose turn it is, back to back
+  task automatic late_drop_then_turn();
+    int tags[$];
+    int q;
+    longint start;
+    q = 3 * QUEUES_PER_SLICE + 180;
+    configure(q, 0, 1, MODE_ORDERED);
+    for (int gap = 0; gap < 3; gap++) begin
+      bench.fill(6, q, 2);
+      wait_idle();
+      take_items(6, q, 2, 0, tags);
+      wait_credits(6, REQUEST_CREDITS);
+      start = bench.cycle + 1;
+      void'(bench.push_at(6, 1, OP_REL, 0, tags[1], 0, ST_BAD_SEQ, start, 7'h0));
+      void'(bench.push_at(6, 0, OP_REL, 0, tags[0], 0, ST_OK, start + gap + 1, 7'h0));
+      void'(bench.push_at(6, 1, OP_REL, 0, tags[1], 0, ST_OK, start + gap + 2, 7'h0));
+      wait_idle();
+      release_all(6);
+    end
+  endtask
+
+  // Drop and retry: a dropped release keeps its tag and is sent again, also
+  // while the first is still in flight, through the wrap of the counts
+  task automatic drop_retry_cases();
+    response_t rsp;
+    int tags[$];
+    int q;
+    int id;
+    q = 3 * QUEUES_PER_SLICE + 190;
+    configure(q, 0, 1, MODE_ORDERED);
+
+    // RETRY for a second REL of a tag whose dropped release is in flight
+    bench.fill(7, q, 2);
+    wait_idle();
+    take_items(7, q, 2, 0, tags);
+    wait_credits(7, 2);
+    void'(bench.push(7, 1, OP_REL, 0, tags[1], 0, ST_BAD_SEQ));
+    void'(bench.push(7, 1 + CORES / 2, OP_REL, 0, tags[1], 0, ST_RETRY));
+    wait_idle();
+    release_check(7, 1, tags[1], ST_BAD_SEQ, 1, 0);
+    release_check(7, 0, tags[0], ST_OK, 0, 1);
+    release_check(7, 1, tags[1], ST_OK, 1, 2);
+
+    // through the wrap at 256, two items out at a time, the later one
+    // released first
+    bench.fill(7, q, 256);
+    wait_idle();
+    for (int i = 2; i < 258; i += 2) begin
+      take_items(7, q, 2, 0, tags);
+      release_check(7, 1, tags[1], ST_BAD_SEQ, (i + 1) % 256, i % 256);
+      release_check(7, 0, tags[0], ST_OK, i % 256, (i + 1) % 256);
+      release_check(7, 1, tags[1], ST_OK, (i + 1) % 256, (i + 2) % 256);
+    end
+
+    // ATOMIC: the owner's later item dropped, then both in order
+    q = 3 * QUEUES_PER_SLICE + 191;
+    configure(q, 0, 1, MODE_ATOMIC);
+    bench.fill(7, q, 3);
+    wait_idle();
+    call(7, 2, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[0] = rsp.tag;
+    call(7, 2, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    tags[1] = rsp.tag;
+    release_check(7, 2, tags[1], ST_BAD_SEQ, 1, 0);
+    release_check(7, 2, tags[1], ST_BAD_SEQ, 1, 0);
+    id = bench.push(6, 3, OP_DEQ, q, 0, 0, ST_LOCKED);
+    wait_response(id, rsp);
+    release_check(7, 2, tags[0], ST_OK, 0, 1);
+    release_check(7, 2, tags[1], ST_OK, 1, 2);
+    call(6, 3, OP_DEQ, q, 0, 0, ST_OK, rsp);
+    release_check(6, 3, rsp.tag, ST_OK, 2, 3);
+  endtask
+
+  task automatic late_change_cases();
+    late_fields();
+    late_mode_writes();
+    late_back_to_back();
+    late_tags();
+    late_held();
+    late_drop_then_turn();
+    check_forwarded_count();
+    drop_keeps_count();
+    check_in_dequeue_mode();
+    drain(1);
+    bench.check_items(1);
+  endtask
+
+  task automatic run_late_change();
+    start_block();
+    late_change_cases();
+  endtask
+
+  task automatic run_drop_retry();
+    start_block();
+    drop_retry_cases();
+    drain(1);
+    bench.check_items(1);
+  endtask
diff --git a/tb/wqs_tb_runs.svh b/tb/wqs_tb_runs.svh
index 68ec22b..dfeb58c 100644
--- a/tb/wqs_tb_runs.svh
+++ b/tb/wqs_tb_runs.svh
@@ -306,6 +306,7 @@
     int tag;
     int id_first;
     int id_second;
+    int next;
     start_block();
 
     ordered_queue = 3 * QUEUES_PER_SLICE + 20;
@@ -314,7 +315,8 @@
     configure(ordered_queue, 0, 1, MODE_ORDERED);
     configure(atomic_queue, 0, 1, MODE_ATOMIC);
 
-    // ORDERED: stamps in dequeue order, releases in any order
+    // ORDERED: stamps in dequeue order; a release out of turn is dropped
+    // and sent again until its turn comes
     bench.fill(6, ordered_queue, 6);
     wait_idle();
     for (int i = 0; i < 6; i++) begin
@@ -322,8 +324,14 @@
       tags[i] = rsp.tag;
     end
     order = '{3, 0, 5, 1, 4, 2};
-    for (int i = 0; i < 6; i++)
-      call(1 + order[i], order[i], OP_REL, 0, tags[order[i]], 0, ST_OK, rsp);
+    next = 0;
+    while (next < 6)
+      for (int i = 0; i < 6; i++)
+        if (order[i] >= next) begin
+          call(1 + order[i], order[i], OP_REL, 0, tags[order[i]], 0, (order[i] == next) ? ST_OK : ST_BAD_SEQ, rsp);
+          if (order[i] == next)
+            next++;
+        end
 
     // ORDERED: 300 more items carry the 8-bit stamps and counts through a wrap
     bench.fill(6, ordered_queue, 300);
@@ -419,7 +427,7 @@
     call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_ATOMIC, 0, 1), ST_OK, rsp);
     call(4, 1, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
     tag = rsp.tag;
-    call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_ATOMIC, 0, 1), ST_OK, rsp);
+    call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_PARALLEL, 0, 1), ST_OK, rsp);
     call(4, 2, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
     release_all(4);
 
@@ -1231,7 +1239,9 @@
   // free. Batches of 15 queues, one per group, are taken by port s, and a
   // GDEQ of each group is then refused LOCKED. Port 0 sends each CFG with
   // its GDEQ, which takes the last item, and a GDEQ of each group then finds
-  // it EMPTY.
+  // it EMPTY. The mode written is PARALLEL. An ATOMIC write would leave the
+  // items taken before it to be judged against the cleared counts, which
+  // the interface leaves undefined.
   task automatic sweep_mode_writes();
     configure_every(3);
     for (int start = 0; start < QUEUES_PER_SLICE; start += 15) begin
@@ -1245,7 +1255,7 @@
       for (int q = start; q < start + 15 && q < QUEUES_PER_SLICE; q++)
         for (int s = 0; s < SLICES; s++) begin
           void'(bench.push(0, (2 * q + 2 * s) % CORES, OP_CFG, s * QUEUES_PER_SLICE + q, 0,
-                           cfg_word(0, 0, MODE_ATOMIC, 0, 1) | (bench.next_random() & (CFG_UNUSED | 64'hFF)), ST_OK));
+                           cfg_word(0, 0, MODE_PARALLEL, 0, 1) | (bench.next_random() & (CFG_UNUSED | 64'hFF)), ST_OK));
           void'(bench.push(0, (2 * q + 2 * s + 1) % CORES, OP_GDEQ, s * QUEUES_PER_SLICE + sweep_group(q), 0, 0, ST_OK));
           bench.together(0, 2);
         end
