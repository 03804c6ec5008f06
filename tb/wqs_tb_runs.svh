  // WORKLOAD
  // Ports 2s and 2s+1 send to slice s only, each to 16 queues of its own, so
  // every queue sees one port and the model predicts every answer.
  task automatic run_workload();
    real rate;
    start_block();

    for (int p = 0; p < PORTS; p++)
      for (int i = 1; i < 16; i += 2)
        void'(bench.push(0, (p * 8 + i) % CORES, OP_CFG, bench.workload_base[p] + i, 0, cfg_word(0, 1, MODE_ORDERED, 0, 1), ST_OK));
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 16; i++)
        bench.fill(p, bench.workload_base[p] + i, 8);
    wait_idle();

    bench.all_generators(GEN_WORKLOAD);
    tick(300);
    bench.open_window();
    tick(3000);
    rate = bench.window_rate();
    bench.all_generators(GEN_NONE);
    wait_idle();
    $display("FIGURE ops_per_cycle %0.2f", rate);

    drain(1);
    bench.check_items(1);
  endtask

  // UNIFORM TRAFFIC
  // Every port sends to every slice, so the order at X1 is free and answers
  // are held to the invariants rather than to the model.
  task automatic run_uniform();
    real rate;
    int q;
    start_block();

    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 16; i++) begin
        q = s * QUEUES_PER_SLICE + 100 + i;
        void'(bench.push(0, i % CORES, OP_CFG, q, 0, cfg_word(1 + i % 2, 1 + i % 3, (i % 4 == 3) ? MODE_ORDERED :
                                                                            (i % 4 == 2) ? MODE_ATOMIC : MODE_PARALLEL, 1, 1), ST_OK));
      end
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 16; i++)
        bench.fill(2 * s + i % 2, s * QUEUES_PER_SLICE + 100 + i, 4);
    wait_idle();

    bench.exact_mode = 0;
    bench.uniform_groups = 2;
    bench.all_generators(GEN_UNIFORM);
    tick(300);
    bench.open_window();
    tick(3000);
    rate = bench.window_rate();
    bench.all_generators(GEN_NONE);
    wait_idle();
    $display("FIGURE uniform_ops_per_cycle %0.2f", rate);

    drain_until_empty();
    bench.check_items(1);
    bench.check_empty_answers();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 16; i++)
        if (i % 4 == 3 || i % 4 == 2)
          bench.check_stamps(s * QUEUES_PER_SLICE + 100 + i);
  endtask

  // Draining without the model: LOCKED answers leave items behind, so the
  // drain repeats until nothing is left.
  task automatic drain_until_empty();
    int left;
    for (int round = 0; round < 8; round++) begin
      drain(0);
      left = bench.items_left();
      if (left == 0)
        break;
    end
    bench.push_empty_checks();
    wait_idle();
  endtask

  // HOT QUEUE
  task automatic hot_phase(int mix, int length, inout longint ops, inout longint cycles);
    real rate;
    bench.hot_mix = mix;
    bench.all_generators(GEN_HOT);
    tick(40);
    bench.open_window();
    tick(length);
    rate = bench.window_rate();
    ops += bench.total_credit_pulses - bench.window_start_pulses;
    cycles += bench.cycle - bench.window_start_edge;
    bench.all_generators(GEN_NONE);
    wait_idle();
    $display("hot queue mix %0d: %0.3f operations per cycle", mix, rate);
  endtask

  task automatic run_hot_queue();
    longint ops;
    longint cycles;
    start_block();

    bench.hot_queue = 2 * QUEUES_PER_SLICE + 7;
    configure(bench.hot_queue, 3, 1, MODE_ORDERED);
    bench.exact_mode = 0;
    bench.hot_hold_limit = 1;
    ops = 0;
    cycles = 0;

    hot_phase(HOT_ENQ, 300, ops, cycles);
    hot_phase(HOT_DEQ, 300, ops, cycles);
    hot_phase(HOT_ALTERNATE, 300, ops, cycles);
    hot_phase(HOT_RANDOM, 300, ops, cycles);
    bench.hot_mix = HOT_RELEASE;
    bench.all_generators(GEN_HOT);
    tick(20);
    bench.all_generators(GEN_NONE);
    wait_idle();
    $display("FIGURE hot_queue_ops_per_cycle %0.2f", real'(ops) / real'(cycles));

    drain_until_empty();
    bench.check_items(1);
    bench.check_empty_answers();
    bench.check_stamps(bench.hot_queue);
  endtask

  // LATENCY AND FORWARDING
  task automatic run_latency();
    response_t rsp;
    longint worst;
    longint gdeq_worst;
    int id;
    int q;
    logic [63:0] held[$];
    start_block();

    // uncontended DEQ and GDEQ from every port to every slice
    worst = 0;
    gdeq_worst = 0;
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < PORTS; p++) begin
        q = s * QUEUES_PER_SLICE + 40 + p;
        call(p, 0, OP_ENQ, q, 0, bench.new_descriptor(p, 0, q), ST_OK, rsp);
        call(p, 0, OP_ENQ, q, 0, bench.new_descriptor(p, 0, q), ST_OK, rsp);
        tick(12);
        id = bench.push(p, 1, OP_DEQ, q, 0, 0, ST_OK);
        wait_response(id, rsp);
        if (bench.kept_latency[id] > worst)
          worst = bench.kept_latency[id];
        tick(12);
        id = bench.push(p, 2, OP_GDEQ, s * QUEUES_PER_SLICE, 0, 0, ST_OK);
        wait_response(id, rsp);
        if (bench.kept_latency[id] > gdeq_worst)
          gdeq_worst = bench.kept_latency[id];
        release_all(p);
      end
    $display("GDEQ latency %0d cycles", gdeq_worst);
    $display("FIGURE dequeue_latency_cycles %0d", worst);
    if (worst > 10)
      bench.fault($sformatf("dequeue latency of %0d cycles is above the limit of 10", worst));

    // R1 round robin and answer buffer room, from every port
    for (int p = 0; p < PORTS; p++)
      paced_streams(p);
    drain(1);

    // DR1: ENQ q1, ENQ q2, ENQ q1, DEQ q1 back to back, from 0 to 2 items
    // already in q1 and with 0 to 3 idle cycles between the requests
    for (int gap = 0; gap < 4; gap++)
      for (int preload = 0; preload < 3; preload++) begin
        for (int i = 0; i < preload; i++)
          void'(bench.push_enq(1, i, 5, ST_OK));
        wait_idle();
        wait_credits(1, REQUEST_CREDITS);
        forward_burst(1, gap, {OP_ENQ, OP_ENQ, OP_ENQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ},
                      {5, 6, 5, 5, 5, 5, 5, 6, 6});
        release_all(1);
      end

    // DR1: one free descriptor slot in slice 1, then DEQ and ENQ back to back
    for (int p = 0; p < PORTS; p++)
      bench.fill(p, QUEUES_PER_SLICE + 50 + p, (p == PORTS - 1) ? 127 : 128);
    wait_idle();
    for (int gap = 0; gap < 3; gap++) begin
      top_up(3, QUEUES_PER_SLICE + 62);
      wait_credits(3, REQUEST_CREDITS);
      forward_burst(3, gap, {OP_DEQ, OP_ENQ, OP_ENQ, OP_ENQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ},
                    {QUEUES_PER_SLICE + 53, QUEUES_PER_SLICE + 60, QUEUES_PER_SLICE + 60, QUEUES_PER_SLICE + 60,
                     QUEUES_PER_SLICE + 60, QUEUES_PER_SLICE + 60, QUEUES_PER_SLICE + 60, QUEUES_PER_SLICE + 53,
                     QUEUES_PER_SLICE + 53});
      release_all(3);
      top_up(3, QUEUES_PER_SLICE + 62);
      wait_credits(3, REQUEST_CREDITS);
      forward_burst(3, gap, {OP_ENQ, OP_DEQ, OP_ENQ, OP_ENQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ, OP_DEQ},
                    {QUEUES_PER_SLICE + 61, QUEUES_PER_SLICE + 54, QUEUES_PER_SLICE + 61, QUEUES_PER_SLICE + 61,
                     QUEUES_PER_SLICE + 61, QUEUES_PER_SLICE + 61, QUEUES_PER_SLICE + 61, QUEUES_PER_SLICE + 54,
                     QUEUES_PER_SLICE + 54});
      release_all(3);
    end
    bench.check_items(0);
  endtask

  // One port alone sends requests about one a cycle, each to a random slice
  // or answered BAD_OP by the top, with the BAD_OP requests far enough apart
  // that the answer buffer never holds two. Every response is ready at R1 at
  // its uncontended latency, and R1 sends one response a cycle whenever one
  // is ready, so the cycles in which the responses leave are known whatever
  // the order among sources.
  task automatic paced_streams(int port);
    int id;
    int ids[8];
    int kinds[8];
    int slice_latency;
    int answer_latency;
    longint start;
    longint last_answer;
    longint ready[$];
    longint seen[$];
    longint expected[$];
    logic [2:0] opcode;
    response_t rsp;

    wait_idle();
    wait_credits(port, REQUEST_CREDITS);
    id = bench.push(port, 0, OP_ENQ, 100 + port, 0, bench.new_descriptor(port, 0, 100 + port), ST_OK);
    wait_response(id, rsp);
    slice_latency = bench.kept_latency[id];
    wait_credits(port, REQUEST_CREDITS);
    id = bench.push(port, 1, 3'd0, 0, 0, 0, ST_BAD_OP);
    wait_response(id, rsp);
    answer_latency = bench.kept_latency[id];

    for (int round = 0; round < 24; round++) begin
      wait_idle();
      wait_credits(port, REQUEST_CREDITS);
      start = bench.cycle + 2;
      last_answer = -100;
      for (int i = 0; i < 8; i++) begin
        if (round < 2)
          kinds[i] = (round == 0) ? i % 4 : 3 - i % 4;
        else
          kinds[i] = bench.random_below(6);
        if (i > 0 && round >= 4)
          start += bench.random_below(3);
        if (kinds[i] >= SLICES && start - last_answer < 6)  // an answer waits at most 4 cycles at R1
          kinds[i] = bench.random_below(SLICES);
        if (kinds[i] < SLICES) begin
          ids[i] = bench.push_at(port, i, OP_ENQ, kinds[i] * QUEUES_PER_SLICE + 100 + port, 0,
                                 bench.new_descriptor(port, i, kinds[i] * QUEUES_PER_SLICE + 100 + port), ST_OK,
                                 start, 7'h0);
        end else begin
          opcode = (kinds[i] == SLICES) ? 3'd0 : 3'd7;
          ids[i] = bench.push_at(port, i, opcode, 0, 0, 0, ST_BAD_OP, start, 7'h0);
          last_answer = start;
        end
        start++;
      end
      wait_idle();

      ready.delete();
      seen.delete();
      expected.delete();
      for (int i = 0; i < 8; i++) begin
        ready.push_back(bench.kept_send[ids[i]] + ((kinds[i] < SLICES) ? slice_latency : answer_latency));
        seen.push_back(bench.kept_send[ids[i]] + bench.kept_latency[ids[i]]);
      end
      ready.sort();
      seen.sort();
      foreach (ready[i])
        expected.push_back((i > 0 && expected[i - 1] >= ready[i]) ? expected[i - 1] + 1 : ready[i]);
      if (seen != expected)
        bench.fault($sformatf("port %0d: a paced stream left R1 at cycles %p, not %p", port, seen, expected));
    end
  endtask

  // ENQs from one port until the queue's slice has one free slot
  task automatic top_up(int port, int queue);
    bench.fill(port, queue, SLOTS_PER_SLICE - 1 - bench.model.used_slots[queue / QUEUES_PER_SLICE]);
    wait_idle();
    if (bench.model.used_slots[queue / QUEUES_PER_SLICE] != SLOTS_PER_SLICE - 1)
      bench.fault("slice not left with one free slot");
  endtask

  // One port sends a list of requests with a fixed gap, ENQs with fresh
  // descriptors; the model gives every answer.
  task automatic forward_burst(int port, int gap, logic [2:0] opcodes[9], int queues[9]);
    longint start;
    start = bench.cycle + 1;
    for (int i = 0; i < 9; i++)
      void'(bench.push_at(port, i % CORES, opcodes[i], queues[i], 0,
                          (opcodes[i] == OP_ENQ) ? bench.new_descriptor(port, i % CORES, queues[i]) : 64'h0, -1,
                          start + i * (gap + 1), 7'h0));
    wait_idle();
  endtask

  // FLOWS
  task automatic run_flows();
    response_t rsp;
    int ordered_queue;
    int atomic_queue;
    int parallel_queue;
    int tags[6];
    int order[6];
    int tag;
    int id_first;
    int id_second;
    start_block();

    ordered_queue = 3 * QUEUES_PER_SLICE + 20;
    atomic_queue = 3 * QUEUES_PER_SLICE + 21;
    parallel_queue = 3 * QUEUES_PER_SLICE + 22;
    configure(ordered_queue, 0, 1, MODE_ORDERED);
    configure(atomic_queue, 0, 1, MODE_ATOMIC);

    // ORDERED: stamps in dequeue order, releases in any order
    bench.fill(6, ordered_queue, 6);
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      call(1 + i, i, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
      tags[i] = rsp.tag;
    end
    order = '{3, 0, 5, 1, 4, 2};
    for (int i = 0; i < 6; i++)
      call(1 + order[i], order[i], OP_REL, 0, tags[order[i]], 0, ST_OK, rsp);

    // ORDERED: 300 more items carry the 8-bit stamps and counts through a wrap
    bench.fill(6, ordered_queue, 300);
    wait_idle();
    bench.drain_left[ordered_queue] = 300;
    bench.generator[6] = GEN_DRAIN;
    while (bench.drain_left[ordered_queue] > 0 || bench.held_tags_of_port(6) > 0 || bench.port_busy(6))
      tick(4);
    bench.generator[6] = GEN_NONE;
    wait_idle();

    // ATOMIC: two items per owner (DR2)
    bench.fill(6, atomic_queue, 6);
    wait_idle();
    call(1, 2, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
    tags[0] = rsp.tag;
    call(3, 0, OP_DEQ, atomic_queue, 0, 0, ST_LOCKED, rsp);
    call(1, 2, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
    tags[1] = rsp.tag;
    call(1, 2, OP_REL, 0, tags[0], 0, ST_OK, rsp);
    call(3, 0, OP_DEQ, atomic_queue, 0, 0, ST_LOCKED, rsp);
    call(3, 0, OP_GDEQ, 3 * QUEUES_PER_SLICE, 0, 0, ST_LOCKED, rsp);
    call(1, 2, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
    tags[2] = rsp.tag;
    call(1, 2, OP_REL, 0, tags[1], 0, ST_OK, rsp);
    call(3, 0, OP_DEQ, atomic_queue, 0, 0, ST_LOCKED, rsp);
    call(1, 2, OP_REL, 0, tags[2], 0, ST_OK, rsp);
    call(3, 0, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
    tags[3] = rsp.tag;
    call(5, 7, OP_DEQ, atomic_queue, 0, 0, ST_LOCKED, rsp);
    call(3, 0, OP_REL, 0, tags[3], 0, ST_OK, rsp);
    call(5, 7, OP_DEQ, atomic_queue, 0, 0, ST_OK, rsp);
    tags[4] = rsp.tag;

    // a back-to-back take by another core while the owner releases
    wait_credits(5, 2);
    id_first = bench.push(5, 7, OP_REL, 0, tags[4], 0, ST_OK);
    id_second = bench.push(5, 6, OP_DEQ, atomic_queue, 0, 0, ST_OK);
    wait_idle();
    release_all(5);

    // REL from the wrong core, twice in flight, and after OK (DR3)
    call(2, 3, OP_DEQ, parallel_queue, 0, 0, ST_EMPTY, rsp);
    bench.fill(6, parallel_queue, 8);
    wait_idle();
    call(2, 3, OP_DEQ, parallel_queue, 0, 0, ST_OK, rsp);
    tag = rsp.tag;
    call(4, 1, OP_REL, 0, tag, 0, ST_BAD_TAG, rsp);
    call(2, 4, OP_REL, 0, tag, 0, ST_BAD_TAG, rsp);
    call(2, 3, OP_REL, 0, tag, 0, ST_OK, rsp);
    call(2, 3, OP_REL, 0, tag, 0, ST_BAD_TAG, rsp);

    call(2, 3, OP_DEQ, parallel_queue, 0, 0, ST_OK, rsp);
    tag = rsp.tag;
    wait_credits(2, 2);
    void'(bench.push(2, 3, OP_REL, 0, tag, 0, ST_OK));
    void'(bench.push(2, 4, OP_REL, 0, tag, 0, ST_RETRY));
    wait_idle();
    call(2, 3, OP_REL, 0, tag, 0, ST_BAD_TAG, rsp);

    call(2, 3, OP_DEQ, parallel_queue, 0, 0, ST_OK, rsp);
    tag = rsp.tag;
    wait_credits(2, 2);
    void'(bench.push(2, 5, OP_REL, 0, tag, 0, ST_BAD_TAG));
    void'(bench.push(2, 3, OP_REL, 0, tag, 0, ST_RETRY));
    wait_idle();
    call(2, 3, OP_REL, 0, tag, 0, ST_OK, rsp);

    // a release retried from another port while the first is in flight
    call(2, 3, OP_DEQ, parallel_queue, 0, 0, ST_OK, rsp);
    tag = rsp.tag;
    wait_credits(2, 1);
    wait_credits(7, 1);
    void'(bench.push(2, 3, OP_REL, 0, tag, 0, ST_OK));
    tick(1);
    void'(bench.push(7, 3, OP_REL, 0, tag, 0, ST_RETRY));
    wait_idle();

    // a mode write restarts the counts of a drained flow
    for (int i = 0; i < 3; i++) begin
      call(4, i, OP_DEQ, ordered_queue, 0, 0, ST_EMPTY, rsp);
    end
    bench.fill(6, ordered_queue, 4);
    wait_idle();
    call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_ORDERED, 0, 1), ST_OK, rsp);
    call(4, 0, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
    call(4, 0, OP_REL, 0, rsp.tag, 0, ST_OK, rsp);
    if (rsp.data[15:0] != 16'h0100)
      bench.fault($sformatf("first release after a mode write: sequence %0d, count %0d", rsp.data[7:0], rsp.data[15:8]));
    call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_PARALLEL, 0, 1), ST_OK, rsp);
    call(4, 0, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
    call(4, 0, OP_REL, 0, rsp.tag, 0, ST_OK, rsp);
    call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_ATOMIC, 0, 1), ST_OK, rsp);
    call(4, 1, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
    tag = rsp.tag;
    call(0, 0, OP_CFG, ordered_queue, 0, cfg_word(0, 1, MODE_ATOMIC, 0, 1), ST_OK, rsp);
    call(4, 2, OP_DEQ, ordered_queue, 0, 0, ST_OK, rsp);
    release_all(4);

    drain(1);
    bench.check_items(1);
  endtask

  // GROUPS
  task automatic run_groups();
    response_t rsp;
    int base;
    int picks[4];
    int id;
    start_block();

    // weighted round robin in slice 2, group 5, weights 3, 1, 2 and 0
    base = 2 * QUEUES_PER_SLICE;
    configure(base + 20, 5, 3, MODE_PARALLEL);
    configure(base + 21, 5, 1, MODE_PARALLEL);
    configure(base + 22, 5, 2, MODE_PARALLEL);
    configure(base + 23, 5, 0, MODE_PARALLEL);
    for (int i = 0; i < 4; i++)
      bench.fill(4, base + 20 + i, 14);
    wait_idle();
    picks = '{0, 0, 0, 0};
    for (int i = 0; i < 36; i++) begin
      id = bench.push(4, i % CORES, OP_GDEQ, base + 5, 0, 0, ST_OK);
      if (i % 8 == 7) begin
        wait_idle();
        release_all(4);
      end
    end
    wait_idle();
    release_all(4);
    foreach (bench.items[d])
      if (bench.items[d].dequeued && bench.items[d].queue >= base + 20 && bench.items[d].queue <= base + 23)
        picks[bench.items[d].queue - base - 20]++;
    $display("weights 3, 1, 2 and 0 served %0d, %0d, %0d and %0d times", picks[0], picks[1], picks[2], picks[3]);
    if (picks[3] != 0 || picks[0] + picks[1] + picks[2] != 36)
      bench.fault("GDEQ picked a queue of weight 0");
    call(4, 0, OP_DEQ, base + 23, 0, 0, ST_OK, rsp);
    call(4, 0, OP_REL, 0, rsp.tag, 0, ST_OK, rsp);

    // group 0 at reset holds every queue with weight 1
    bench.fill(2, QUEUES_PER_SLICE + 3, 3);
    bench.fill(2, QUEUES_PER_SLICE + 9, 3);
    wait_idle();
    for (int i = 0; i < 7; i++)
      void'(bench.push(2, i, OP_GDEQ, QUEUES_PER_SLICE, 0, 0, (i < 6) ? ST_OK : ST_EMPTY));
    wait_idle();
    release_all(2);

    // DR4 (a): ENQ to an empty group just ahead of a GDEQ
    configure(base + 30, 6, 1, MODE_PARALLEL);
    for (int gap = 0; gap < 3; gap++) begin
      wait_credits(4, 2);
      id = bench.push(4, 0, OP_ENQ, base + 30, 0, bench.new_descriptor(4, 0, base + 30), ST_OK);
      tick(gap);
      id = bench.push(4, 1, OP_GDEQ, base + 6, 0, 0, ST_OK);
      wait_idle();
      release_all(4);
    end

    // DR4 (b): back-to-back GDEQs on one busy queue
    configure(base + 40, 7, 1, MODE_PARALLEL);
    bench.fill(4, base + 40, 50);
    wait_idle();
    wait_credits(4, REQUEST_CREDITS);
    for (int i = 0; i < 3; i++)
      void'(bench.push(4, i, OP_GDEQ, base + 7, 0, 0, ST_OK));
    wait_idle();
    release_all(4);
    configure(base + 41, 11, 2, MODE_PARALLEL);
    bench.fill(4, base + 41, 5);
    wait_idle();
    wait_credits(4, REQUEST_CREDITS);
    for (int i = 0; i < 8; i++)
      void'(bench.push(4, i, OP_GDEQ, base + 11, 0, 0, (i < 5) ? ST_OK : ST_EMPTY));
    wait_idle();
    release_all(4);

    // DR11: a group of ATOMIC flows behind a take
    for (int i = 0; i < 4; i++)
      configure(base + 50 + i, 8, 1, MODE_ATOMIC);
    for (int i = 0; i < 4; i++)
      bench.fill(5, base + 50 + i, 4);
    wait_idle();
    wait_credits(5, REQUEST_CREDITS);
    void'(bench.push(5, 0, OP_DEQ, base + 50, 0, 0, ST_OK));
    void'(bench.push(5, 1, OP_GDEQ, base + 8, 0, 0, ST_OK));
    void'(bench.push(5, 2, OP_GDEQ, base + 8, 0, 0, ST_OK));
    void'(bench.push(5, 3, OP_GDEQ, base + 8, 0, 0, ST_OK));
    void'(bench.push(5, 4, OP_GDEQ, base + 8, 0, 0, ST_LOCKED));
    void'(bench.push(5, 0, OP_GDEQ, base + 8, 0, 0, ST_LOCKED));
    wait_idle();
    void'(bench.push(5, 1, OP_DEQ, base + 51, 0, 0, ST_OK));
    void'(bench.push(5, 1, OP_GDEQ, base + 8, 0, 0, ST_LOCKED));
    wait_idle();
    release_all(5);
    void'(bench.push(5, 6, OP_GDEQ, base + 8, 0, 0, ST_OK));
    void'(bench.push(5, 7, OP_GDEQ, base + 8, 0, 0, ST_OK));
    wait_idle();
    release_all(5);

    // credit reload: queue A ATOMIC and held with credit left, queue B
    // PARALLEL with its credit spent; the next GDEQ serves B at once
    configure(base + 60, 9, 2, MODE_ATOMIC);
    configure(base + 61, 9, 1, MODE_PARALLEL);
    bench.fill(5, base + 60, 4);
    bench.fill(5, base + 61, 4);
    wait_idle();
    call(5, 0, OP_DEQ, base + 60, 0, 0, ST_OK, rsp);
    call(5, 1, OP_GDEQ, base + 9, 0, 0, ST_OK, rsp);
    call(5, 2, OP_GDEQ, base + 9, 0, 0, ST_OK, rsp);
    wait_credits(5, 2);
    void'(bench.push(5, 3, OP_GDEQ, base + 9, 0, 0, ST_OK));
    void'(bench.push(5, 4, OP_GDEQ, base + 9, 0, 0, ST_OK));
    wait_idle();
    release_all(5);

    // held flow beside a queue of weight 0: queue C ATOMIC and held, queue D
    // of weight 0 with work; the GDEQ can pick neither and answers LOCKED
    configure(base + 70, 11, 1, MODE_ATOMIC);
    configure(base + 71, 11, 0, MODE_PARALLEL);
    bench.fill(5, base + 70, 2);
    bench.fill(5, base + 71, 2);
    wait_idle();
    call(5, 0, OP_DEQ, base + 70, 0, 0, ST_OK, rsp);
    call(5, 1, OP_GDEQ, base + 11, 0, 0, ST_LOCKED, rsp);
    release_all(5);
    call(5, 2, OP_GDEQ, base + 11, 0, 0, ST_OK, rsp);
    call(5, 3, OP_DEQ, base + 71, 0, 0, ST_OK, rsp);
    call(5, 4, OP_DEQ, base + 71, 0, 0, ST_OK, rsp);
    call(5, 5, OP_GDEQ, base + 11, 0, 0, ST_EMPTY, rsp);
    release_all(5);

    // GDEQ behind an ENQ refused FULL: every descriptor of slice 3 is in
    // queue R, and queue Q is empty with credit left. The GDEQ right behind
    // an ENQ to Q that gets FULL must pop R's head.
    base = 3 * QUEUES_PER_SLICE;
    configure(base + 100, 10, 1, MODE_PARALLEL);
    configure(base + 101, 10, 1, MODE_PARALLEL);
    bench.fill(6, base + 100, SLOTS_PER_SLICE);
    wait_idle();
    call(6, 0, OP_GDEQ, base + 10, 0, 0, ST_OK, rsp);
    call(6, 1, OP_ENQ, base + 100, 0, bench.new_descriptor(6, 1, base + 100), ST_OK, rsp);
    call(6, 2, OP_ENQ, base + 101, 0, bench.new_descriptor(6, 2, base + 101), ST_FULL, rsp);
    for (int gap = 0; gap < 2; gap++) begin
      wait_credits(6, 2);
      void'(bench.push(6, 3, OP_ENQ, base + 101, 0, bench.new_descriptor(6, 3, base + 101), ST_FULL));
      tick(gap);
      void'(bench.push(6, 4, OP_GDEQ, base + 10, 0, 0, ST_OK));
      wait_idle();
      call(6, 5, OP_ENQ, base + 100, 0, bench.new_descriptor(6, 5, base + 100), ST_OK, rsp);
    end
    release_all(6);
    bench.check_items(0);
  endtask

  // CONFIGURATION AND REFUSED REQUESTS
  int tag_list[8] = '{0, 1, 127, 128, 200, 255, 300, 511};

  task automatic run_config();
    response_t rsp;
    int q;
    start_block();

    // CFG from ports 1 to 7 is refused and writes nothing
    q = 100;
    for (int p = 1; p < PORTS; p++)
      call(p, p, OP_CFG, q, 0, cfg_word(3, 5, MODE_ATOMIC, 1, 1), ST_BAD_OP, rsp);
    bench.fill(0, q, 3);
    wait_idle();
    call(1, 0, OP_DEQ, q, 0, 0, ST_OK, rsp);
    call(2, 0, OP_DEQ, q, 0, 0, ST_OK, rsp);
    call(3, 0, OP_GDEQ, 3, 0, 0, ST_EMPTY, rsp);

    // mode 3 is refused with nothing written, also the group
    call(0, 1, OP_CFG, q, 0, cfg_word(4, 2, 3, 1, 1), ST_BAD_OP, rsp);
    call(3, 0, OP_GDEQ, 4, 0, 0, ST_EMPTY, rsp);
    call(0, 1, OP_CFG, q, 0, cfg_word(4, 2, 3, 1, 0), ST_OK, rsp);
    call(3, 0, OP_GDEQ, 4, 0, 0, ST_OK, rsp);

    // a CFG with neither bit set changes nothing
    call(0, 2, OP_CFG, q, 0, cfg_word(9, 0, MODE_ATOMIC, 0, 0), ST_OK, rsp);
    bench.fill(0, q, 2);
    wait_idle();
    call(3, 1, OP_GDEQ, 4, 0, 0, ST_OK, rsp);
    call(4, 1, OP_DEQ, q, 0, 0, ST_OK, rsp);

    // set_group alone keeps the mode and the owner
    q = QUEUES_PER_SLICE + 7;
    configure(q, 2, 1, MODE_ATOMIC);
    bench.fill(2, q, 3);
    wait_idle();
    call(5, 5, OP_DEQ, q, 0, 0, ST_OK, rsp);
    call(0, 3, OP_CFG, q, 0, cfg_word(12, 3, MODE_PARALLEL, 1, 0), ST_OK, rsp);
    call(6, 5, OP_DEQ, q, 0, 0, ST_LOCKED, rsp);
    call(6, 5, OP_GDEQ, QUEUES_PER_SLICE + 12, 0, 0, ST_LOCKED, rsp);
    release_all(5);
    call(6, 5, OP_GDEQ, QUEUES_PER_SLICE + 12, 0, 0, ST_OK, rsp);
    // set_mode alone keeps the group and the weight
    release_all(6);
    call(0, 4, OP_CFG, q, 0, cfg_word(1, 9, MODE_PARALLEL, 0, 1), ST_OK, rsp);
    call(6, 5, OP_GDEQ, QUEUES_PER_SLICE + 12, 0, 0, ST_OK, rsp);
    release_all(6);

    // weight 0 hides a queue from GDEQ but not from DEQ
    q = 2 * QUEUES_PER_SLICE + 77;
    configure(q, 13, 0, MODE_PARALLEL);
    bench.fill(4, q, 2);
    wait_idle();
    call(4, 0, OP_GDEQ, 2 * QUEUES_PER_SLICE + 13, 0, 0, ST_EMPTY, rsp);
    call(4, 0, OP_DEQ, q, 0, 0, ST_OK, rsp);
    call(0, 5, OP_CFG, q, 0, cfg_word(13, 1, MODE_PARALLEL, 1, 0), ST_OK, rsp);
    call(4, 1, OP_GDEQ, 2 * QUEUES_PER_SLICE + 13, 0, 0, ST_OK, rsp);
    release_all(4);

    // undefined opcodes 0, 6 and 7 from every port change nothing
    for (int p = 0; p < PORTS; p++)
      for (int op = 0; op < 3; op++) begin
        q = (p % SLICES) * QUEUES_PER_SLICE + 150 + p;
        void'(bench.push(p, op, (op == 0) ? 3'd0 : 3'(5 + op), q, (p * 61) % TAGS, bench.new_descriptor(p, op, q),
                         ST_BAD_OP));
      end
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      void'(bench.push(p, 4, OP_DEQ, (p % SLICES) * QUEUES_PER_SLICE + 150 + p, 0, 0, ST_EMPTY));
    wait_idle();

    // REL of tags that are not held, in every slice, with junk in the queue field
    foreach (tag_list[i])
      call(i % PORTS, 6, OP_REL, 1023 - i, tag_list[i], 64'hFFFF_FFFF_FFFF_FFFF, ST_BAD_TAG, rsp);

    // bits [31:25] and a GDEQ's queue bits [7:4] are ignored
    q = 3 * QUEUES_PER_SLICE + 90;
    configure(q, 14, 1, MODE_PARALLEL);
    void'(bench.push_at(7, 0, OP_ENQ, q, 0, bench.new_descriptor(7, 0, q), ST_OK, 0, 7'h7F));
    void'(bench.push_at(7, 1, OP_GDEQ, 3 * QUEUES_PER_SLICE + 8'hA0 + 14, 0, 0, ST_OK, 0, 7'h55));
    wait_idle();
    release_all(7);

    drain(1);
    bench.check_items(1);
  endtask

  // EXHAUSTION
  task automatic run_exhaustion();
    response_t rsp;
    int tag;
    int base;
    start_block();

    // every descriptor slot of slice 1, then FULL from every port
    for (int p = 0; p < PORTS; p++)
      bench.fill(p, QUEUES_PER_SLICE + 8 * p, 128);
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      void'(bench.push_enq(p, 0, QUEUES_PER_SLICE + 200 + p, ST_FULL));
    wait_idle();

    // a slot freed by a DEQ goes to the ENQ one cycle behind it
    for (int gap = 0; gap < 3; gap++) begin
      wait_credits(2, 3);
      void'(bench.push(2, 1, OP_DEQ, QUEUES_PER_SLICE + 16, 0, 0, ST_OK));
      tick(gap);
      void'(bench.push_enq(2, 2, QUEUES_PER_SLICE + 201, ST_OK));
      void'(bench.push_enq(2, 3, QUEUES_PER_SLICE + 201, ST_FULL));
      wait_idle();
      release_all(2);
    end
    call(5, 0, OP_DEQ, QUEUES_PER_SLICE + 201, 0, 0, ST_OK, rsp);
    call(5, 0, OP_REL, 0, rsp.tag, 0, ST_OK, rsp);
    call(5, 0, OP_ENQ, QUEUES_PER_SLICE + 202, 0, bench.new_descriptor(5, 0, QUEUES_PER_SLICE + 202), ST_OK, rsp);
    call(5, 0, OP_ENQ, QUEUES_PER_SLICE + 202, 0, bench.new_descriptor(5, 0, QUEUES_PER_SLICE + 202), ST_FULL, rsp);

    // every tag of slice 2 held, then RETRY at once
    base = 2 * QUEUES_PER_SLICE;
    hold_tags(4, base + 10, TAGS_PER_SLICE - 1);
    wait_credits(4, REQUEST_CREDITS);
    void'(bench.push(4, 0, OP_DEQ, base + 10, 0, 0, ST_OK));
    void'(bench.push(4, 1, OP_GDEQ, base, 0, 0, ST_RETRY));
    void'(bench.push(4, 2, OP_DEQ, base + 10, 0, 0, ST_RETRY));
    void'(bench.push(4, 3, OP_DEQ, base + 11, 0, 0, ST_RETRY));
    wait_idle();
    tag = bench.held_tags[bench.global_core(4, 3'(5))][0];
    call(4, 5, OP_REL, 0, tag, 0, ST_OK, rsp);
    call(4, 6, OP_DEQ, base + 10, 0, 0, ST_OK, rsp);
    if (rsp.tag != tag)
      bench.fault($sformatf("DEQ took tag %0d after tag %0d, the only free one, was released", rsp.tag, tag));
    call(4, 6, OP_DEQ, base + 10, 0, 0, ST_RETRY, rsp);
    release_all(4);

    // answer buffer with a deep and a shallow response buffer on port 3
    answer_collisions();
    bench.default_ports();
    bench.response_depth[3] = 3;
    restart_block();
    answer_collisions();
  endtask

  // DEQ enough items from one port to hold the given number of tags
  task automatic hold_tags(int port, int queue, int count);
    bench.fill(port, queue, count + 8);
    wait_idle();
    for (int i = 0; i < count; i++)
      void'(bench.push(port, i % CORES, OP_DEQ, queue, 0, 0, ST_OK));
    wait_idle();
  endtask

  // Answer buffer: slice 0 has no free tag; port 3 sends ENQs to slices 0 to 3
  // in four cycles, then three DEQs for slice 0 whose RETRY answers meet the
  // slice responses at R1 for some gap.
  task automatic answer_collisions();
    hold_tags(0, 5, TAGS_PER_SLICE);
    for (int gap = 0; gap < 10; gap++) begin
      wait_credits(3, REQUEST_CREDITS);
      for (int s = 0; s < SLICES; s++)
        void'(bench.push_enq(3, s, s * QUEUES_PER_SLICE + 30, -1));
      tick(4 + gap);
      for (int i = 0; i < 3; i++)
        void'(bench.push(3, 4 + i, OP_DEQ, 5, 0, 0, ST_RETRY));
      wait_idle();
    end
    release_all(0);
  endtask

  // CREDITS
  task automatic run_credit();
    response_t rsp;
    int ids[8];
    int done;
    longint start;

    // response credits in the cycle after the first request credit, with
    // buffers of 5 and 1 entries
    bench.default_ports();
    bench.response_depth[1] = 5;
    bench.response_withhold[1] = 1;
    bench.response_depth[2] = 1;
    apply_reset(16);
    wait_ready();
    for (int i = 0; i < 5; i++)
      ids[i] = bench.push(1, i, OP_ENQ, 20 + i, 0, bench.new_descriptor(1, i, 20 + i), ST_OK);
    for (int i = 0; i < 5; i++)
      wait_response(ids[i], rsp);
    ids[5] = bench.push(1, 5, OP_ENQ, 25, 0, bench.new_descriptor(1, 5, 25), ST_OK);
    tick(60);
    if (bench.kept_response.exists(ids[5]))
      bench.fault("port 1: a sixth response came with five response credits and none returned");
    bench.response_withhold[1] = 0;
    wait_response(ids[5], rsp);
    for (int i = 0; i < 24; i++)
      void'(bench.push(2, i % CORES, OP_ENQ, 40 + i % 3, 0, bench.new_descriptor(2, i % CORES, 40 + i % 3), ST_OK));
    wait_idle();
    for (int i = 0; i < 12; i++)
      void'(bench.push(2, i % CORES, OP_DEQ, 40 + i % 3, 0, 0, ST_OK));
    wait_idle();
    release_all(2);

    // DR8: port 3 keeps its response credits; the other ports carry on
    bench.default_ports();
    bench.response_depth[3] = 4;
    restart_block();
    bench.response_withhold[3] = 1;
    for (int i = 0; i < CORES; i++)
      ids[i] = bench.push(3, i, OP_ENQ, QUEUES_PER_SLICE + 3, 0, bench.new_descriptor(3, i, QUEUES_PER_SLICE + 3), ST_OK);
    tick(40);
    for (int p = 0; p < PORTS; p++)
      if (p != 3)
        for (int i = 0; i < 48; i++)
          void'(bench.push(p, i % CORES, (i % 3 == 2) ? OP_DEQ : OP_ENQ, (i % SLICES) * QUEUES_PER_SLICE + 200 + p,
                     0, bench.new_descriptor(p, i % CORES, (i % SLICES) * QUEUES_PER_SLICE + 200 + p), -1));
    start = bench.cycle;
    done = 0;
    while (!done) begin
      tick(1);
      done = 1;
      for (int p = 0; p < PORTS; p++)
        if (p != 3 && (bench.commands[p].size() > 0 || bench.port_busy(p)))
          done = 0;
      if (bench.cycle - start > 4000) begin
        bench.fault("ports other than port 3 stalled while port 3 kept its response credits");
        bench.report_outstanding();
        finish_run();
      end
    end
    $display("other ports finished in %0d cycles while port 3 held its credits", bench.cycle - start);
    done = 0;
    for (int i = 0; i < CORES; i++)
      if (bench.kept_response.exists(ids[i]))
        done++;
    if (done != 4)
      bench.fault($sformatf("port 3 got %0d responses with 4 response credits", done));
    bench.response_withhold[3] = 0;
    wait_idle();
    release_everything();
    drain(1);
    bench.check_items(1);
  endtask

  // FABRIC
  task automatic run_fabric();
    response_t rsp;
    longint beats;
    fabric_percent = 100;
    start_block();
    beats = fabric_beats;
    call(0, 0, OP_ENQ, 3, 0, bench.new_descriptor(0, 0, 3), ST_OK, rsp);
    tick(100);
    fabric_percent = 0;
    tick(50);
    fabric_percent = 30;
    tick(100);
    fabric_percent = 100;
    apply_reset(16);
    tick(5);
    fabric_percent = 70;
    wait_ready();
    call(7, 0, OP_DEQ, 3, 0, 0, ST_EMPTY, rsp);
    tick(50);
    if (fabric_beats - beats < 300)
      bench.fault($sformatf("only %0d fabric beats checked", fabric_beats - beats));
  endtask

  // RESET
  task automatic run_reset();
    response_t rsp;
    longint start;
    int length;
    start_block();

    // reset alone, then ordinary requests
    call(0, 0, OP_ENQ, 9, 0, bench.new_descriptor(0, 0, 9), ST_OK, rsp);
    call(1, 0, OP_DEQ, 9, 0, 0, ST_OK, rsp);
    if (rsp.tag != 0)
      bench.fault($sformatf("first DEQ after reset took tag %0d", rsp.tag));

    // reset in mid-traffic at random points, at the minimum length
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 16; i++)
          bench.fill(p, bench.workload_base[p] + i, 2);
      tick(40);
      bench.all_generators(GEN_WORKLOAD);
      tick(100 + bench.random_below(300));
      reset_with_requests();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 4; i++)
          void'(bench.push(p, i, OP_DEQ, bench.workload_base[p] + 4 * i + bench.random_below(4), 0, 0, ST_EMPTY));
      wait_idle();
      call(0, 1, OP_DEQ, 9, 0, 0, ST_EMPTY, rsp);
    end

    // first requests the moment credits return
    apply_reset(16);
    for (int p = 0; p < PORTS; p++)
      void'(bench.push_enq(p, 1, p * 10, ST_OK));
    wait_ready();
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      if (bench.first_credit_edge[p] < 0 || bench.outstanding[p][1].send_edge != bench.first_credit_edge[p])
        bench.fault($sformatf("port %0d: first request went out at cycle %0d, first credit at %0d", p,
                        bench.outstanding[p][1].send_edge, bench.first_credit_edge[p]));
    for (int p = 0; p < PORTS; p++)
      void'(bench.push(p, 2, OP_DEQ, p * 10, 0, 0, ST_OK));
    wait_idle();
    release_everything();
    drain(1);
    bench.check_items(1);
  endtask

  // Reset of 16 cycles with requests on the pins in the cycles around its
  // end and during initialization; each must be ignored, so core 7 of every
  // port must never be answered and each ENQ's queue stays empty.
  task automatic reset_with_requests();
    longint start;
    request_t r;
    longint offsets[PORTS] = '{15, 16, 17, 18, 16, 16, 20, 60};
    logic [2:0] opcodes[PORTS] = '{OP_ENQ, OP_ENQ, OP_ENQ, OP_ENQ, OP_DEQ, OP_CFG, OP_ENQ, OP_ENQ};
    @(negedge clk);
    start = bench.cycle;
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      r.port = p;
      r.opcode = opcodes[p];
      r.core = 3'd7;
      r.queue = 10'(bench.workload_base[p] + 15);
      r.tag = '0;
      r.data = bench.new_descriptor(p, 7, bench.workload_base[p] + 15);
      r.pad = '0;
      if (p == 5)
        r.data = cfg_word(1, 1, MODE_ATOMIC, 1, 1);
      bench.raw_bits[p] = pack_request(r);
      bench.raw_edge[p] = start + offsets[p];
      bench.raw_armed[p] = 1;
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    for (int p = 0; p < PORTS; p++)
      if (p != 4 && p != 5)
        void'(bench.push(p, 0, OP_DEQ, bench.workload_base[p] + 15, 0, 0, ST_EMPTY));
    wait_idle();
  endtask

  // SWEEP
  // Every queue of every slice through the group pick. Port s carries the
  // traffic of slice s and port 0 every CFG, never both into one slice at
  // once, so the model predicts every answer.
  localparam logic [63:0] CFG_UNUSED = 64'hFFFF_FFFF_FFFC_FC00;

  task automatic run_sweep();
    bench.run_limit = 150000;
    start_block();
    bench.random_descriptors = 1;

    // weighted round robin, every queue in group q % 16 with weight 1 to 4
    configure_every(0);
    fork
      sweep_weights(0);
      sweep_weights(1);
      sweep_weights(2);
      sweep_weights(3);
    join
    drain(1);
    $display("sweep: weighted round robin done at cycle %0d", bench.cycle);

    // weight 0 everywhere below queue 192, whose groups must stay EMPTY
    configure_every(4);
    fork
      sweep_zero_weights(0);
      sweep_zero_weights(1);
      sweep_zero_weights(2);
      sweep_zero_weights(3);
    join
    drain(1);

    // ATOMIC ownership seen by the pick, in two passes with other companions
    for (int pass = 0; pass < 2; pass++) begin
      configure_every(1 + pass);
      fork
        sweep_atomic(0, pass);
        sweep_atomic(1, pass);
        sweep_atomic(2, pass);
        sweep_atomic(3, pass);
      join
      drain(1);
      $display("sweep: ownership pass %0d done at cycle %0d", pass, bench.cycle);
    end
    sweep_mode_writes();
    drain(1);
    $display("sweep: mode writes done at cycle %0d", bench.cycle);

    // reset values over configured queues
    restart_block();
    fork
      sweep_reset(0);
      sweep_reset(1);
      sweep_reset(2);
      sweep_reset(3);
    join
    $display("sweep: reset values done at cycle %0d", bench.cycle);
    fork
      sweep_full(0);
      sweep_full(1);
      sweep_full(2);
      sweep_full(3);
    join
    drain(1);
    $display("sweep: full slices done at cycle %0d", bench.cycle);
    every_port_every_slice();
    drain(1);
    bench.check_items(1);
  endtask

  task automatic wait_port(int port);
    while (bench.commands[port].size() > 0 || bench.port_busy(port))
      @(negedge clk);
  endtask

  // Nothing else is sent while releases are in flight, since a request taken
  // in the cycle that frees a tag may find that tag free or not.
  task automatic release_port(int port);
    wait_port(port);
    bench.push_releases(port);
    wait_port(port);
  endtask

  // ENQs of fresh descriptors from consecutive cores
  function automatic void spread_fill(int port, int queue, int count, int first_core);
    for (int i = 0; i < count; i++)
      void'(bench.push_enq(port, (first_core + i) % CORES, queue, -1));
  endfunction

  function automatic int sweep_group(int q);
    return 1 + q % QUEUES_PER_SLICE % 15;
  endfunction

  // Companions hold work of weight 1 in each group while a queue is tested:
  // queues 240 to 254 in the first pass, 0 to 14 in the second.
  function automatic bit companion(int q, int pass);
    int local_queue;
    local_queue = q % QUEUES_PER_SLICE;
    return (pass == 0) ? (local_queue >= 240 && local_queue < 255) : (local_queue < 15);
  endfunction

  // An ENQ to the companion of q's group from a core of another queue of the
  // chunk, which is free while this queue's burst goes out
  function automatic void companion_enq(int port, int q, int pass, int member);
    int base;
    int companion_queue;
    base = q - q % QUEUES_PER_SLICE;
    companion_queue = (pass == 0) ? base + 239 + sweep_group(q) : base + sweep_group(q) - 1;
    void'(bench.push_enq(port, 2 * ((member + 2) % 4), companion_queue, ST_OK));
  endfunction

  function automatic bit sweep_tested(int q, int pass);
    return (pass == 0) ? (q % QUEUES_PER_SLICE < 240) : (q % QUEUES_PER_SLICE >= 240);
  endfunction

  // CFG of every queue from port 0, with random bits in the unused fields.
  // Queues from 192 up may have a fixed weight, so they are always given
  // weight 1. Layout 0 spreads groups and weights 1 to 4 over every block of
  // 16 queues. Layouts 1 and 2 make the tested queues ATOMIC and the
  // companions PARALLEL, each followed by a group write whose mode field
  // says the opposite and must be ignored. Layout 3 makes every queue
  // ATOMIC. Layout 4 gives weight 0 to every queue below 192 and puts the
  // others in group 0.
  task automatic configure_every(int layout);
    int local_queue;
    bit fixed;
    int group;
    int weight;
    logic [63:0] words[$];
    for (int q = 0; q < QUEUES; q++) begin
      local_queue = q % QUEUES_PER_SLICE;
      fixed = local_queue >= WEIGHTED_QUEUES_MIN;
      words.delete();
      case (layout)
        0: begin
          group = local_queue % 16;
          weight = fixed ? 1 : 1 + (local_queue / 16 + local_queue % 16) % 4;
          words.push_back(cfg_word(group, weight, MODE_PARALLEL, 1, 1));
        end
        1, 2: begin
          group = sweep_group(q);
          weight = fixed ? 1 : 3;
          if (companion(q, layout - 1)) begin
            words.push_back(cfg_word(group, 1, MODE_PARALLEL, 1, 1));
            words.push_back(cfg_word(group, 1, MODE_ATOMIC, 1, 0));
          end else if (sweep_tested(q, layout - 1)) begin
            words.push_back(cfg_word(group, weight, MODE_ATOMIC, 1, 1));
            words.push_back(cfg_word(group, weight, MODE_PARALLEL, 1, 0));
          end
        end
        3: begin
          words.push_back(cfg_word(sweep_group(q), fixed ? 1 : 3, MODE_ATOMIC, 1, 1));
        end
        default: begin
          group = fixed ? 0 : sweep_group(q);
          words.push_back(cfg_word(group, fixed ? 1 : 0, MODE_PARALLEL, 1, 1));
        end
      endcase
      foreach (words[i])
        void'(bench.push(0, (q + i) % CORES, OP_CFG, q, 0, words[i] | (bench.next_random() & CFG_UNUSED), ST_OK));
    end
    wait_idle();
  endtask

  // Groups 0 to 7 and then 8 to 15: eight items in every queue of the
  // groups, which fills the slice, then GDEQs two by two to groups g and
  // g + 4, in turn first and last of a burst, until every group is empty.
  // Each queue is served through several reloads, and the model gives each
  // pick.
  task automatic sweep_weights(int slice);
    int base;
    int port;
    base = slice * QUEUES_PER_SLICE;
    port = slice;
    for (int half = 0; half < 2; half++) begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++)
        if (q % 16 / 8 == half)
          spread_fill(port, base + q, 8, q);
      wait_port(port);
      for (int round = 0; round < 65; round++) begin
        for (int g = 8 * half; g < 8 * half + 4; g++) begin
          for (int i = 0; i < 4; i++)
            void'(bench.push(port, (4 * g + i) % CORES, OP_GDEQ, base + g + 4 * ((i / 2) ^ (round % 2)), 0,
                             bench.next_random(), -1));
          bench.together(port, 4);
        end
        if (round % 2 == 1)
          release_port(port);
      end
      release_port(port);
    end
  endtask

  // One item in every queue: groups 1 to 15 hold only queues of weight 0 and
  // answer EMPTY, and group 0 serves the 64 queues of weight 1.
  task automatic sweep_zero_weights(int slice);
    int base;
    int port;
    base = slice * QUEUES_PER_SLICE;
    port = slice;
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      spread_fill(port, base + q, 1, q);
    wait_port(port);
    for (int g = 1; g < 16; g++)
      void'(bench.push(port, g % CORES, OP_GDEQ, base + g, 0, 0, ST_EMPTY));
    for (int i = 0; i < QUEUES_PER_SLICE - WEIGHTED_QUEUES_MIN + 1; i++) begin
      void'(bench.push(port, i % CORES, OP_GDEQ, base, 0, 0, -1));
      if (i % 32 == 31)
        release_port(port);
    end
    release_port(port);
  endtask

  // Each tested queue q holds four items and its group has one companion
  // with work and no credit. Four queues of four groups are tested at once,
  // with cores A and B of their own.
  //  1. DEQ q by core A, GDEQ right behind: q is held, the companion is served.
  //  2. ENQ to the companion, then REL of A's only item and a GDEQ by B right
  //     behind: q is free again and has credit, so it is served and B owns
  //     it. The ENQ just ahead makes sure that the release is judged by the
  //     state of q's own flow.
  //  3. DEQ q by B. A DEQ of q by A is refused LOCKED, and a GDEQ of the
  //     empty group 0 right behind it is answered EMPTY. Then REL of one of
  //     B's two items and a GDEQ right behind: q stays held, the companion
  //     is served.
  //  4. ENQ to the companion, then REL of B's other item and a GDEQ by A
  //     right behind, which takes the last item of q.
  task automatic sweep_atomic(int slice, int pass);
    int base;
    int port;
    int tested[$];
    int queues[4];
    int first_tag[4];
    int second_tag[4];
    int ids[4];
    int chunk;
    base = slice * QUEUES_PER_SLICE;
    port = slice;
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      if (sweep_tested(base + q, pass))
        tested.push_back(q);

    // every companion served once, which spends its credit
    for (int q = 0; q < QUEUES_PER_SLICE; q++)
      if (companion(base + q, pass))
        spread_fill(port, base + q, 3 + 2 * tested.size() / 15, q);
    wait_port(port);
    for (int g = 1; g < 16; g++)
      void'(bench.push(port, g % CORES, OP_GDEQ, base + g, 0, 0, ST_OK));
    release_port(port);

    for (int start = 0; start < tested.size(); start += 4) begin
      chunk = (tested.size() - start < 4) ? tested.size() - start : 4;
      for (int i = 0; i < chunk; i++)
        queues[i] = base + tested[start + i];

      for (int i = 0; i < chunk; i++)
        spread_fill(port, queues[i], 4, 4 * i);
      for (int i = 0; i < chunk; i++) begin
        ids[i] = bench.push(port, 2 * i, OP_DEQ, queues[i], 0, 0, ST_OK);
        void'(bench.push(port, 2 * i + 1, OP_GDEQ, base + sweep_group(queues[i]), 0, 0, ST_OK));
        bench.together(port, 2);
      end
      wait_port(port);

      for (int i = 0; i < chunk; i++) begin
        first_tag[i] = bench.kept_response[ids[i]].tag;
        companion_enq(port, queues[i], pass, i);
        void'(bench.push(port, 2 * i, OP_REL, 0, first_tag[i], 0, ST_OK));
        ids[i] = bench.push(port, 2 * i + 1, OP_GDEQ, base + sweep_group(queues[i]), 0, 0, ST_OK);
        bench.together(port, 3);
      end
      wait_port(port);

      for (int i = 0; i < chunk; i++) begin
        first_tag[i] = bench.kept_response[ids[i]].tag;
        ids[i] = bench.push(port, 2 * i + 1, OP_DEQ, queues[i], 0, 0, ST_OK);
      end
      for (int i = 0; i < chunk; i++) begin
        void'(bench.push(port, 2 * i, OP_DEQ, queues[i], 0, 0, ST_LOCKED));
        void'(bench.push(port, 2 * i + 1, OP_GDEQ, base, 0, 0, ST_EMPTY));
        bench.together(port, 2);
      end
      for (int i = 0; i < chunk; i++) begin
        void'(bench.push(port, 2 * i + 1, OP_REL, 0, first_tag[i], 0, ST_OK));
        void'(bench.push(port, 2 * i, OP_GDEQ, base + sweep_group(queues[i]), 0, 0, ST_OK));
        bench.together(port, 2);
      end
      wait_port(port);

      for (int i = 0; i < chunk; i++) begin
        second_tag[i] = bench.kept_response[ids[i]].tag;
        companion_enq(port, queues[i], pass, i);
        void'(bench.push(port, 2 * i + 1, OP_REL, 0, second_tag[i], 0, ST_OK));
        void'(bench.push(port, 2 * i, OP_GDEQ, base + sweep_group(queues[i]), 0, 0, ST_OK));
        bench.together(port, 3);
      end
      release_port(port);
    end
  endtask

  // A mode write clears the owner, and a GDEQ right behind it sees the flow
  // free. Batches of 15 queues, one per group, are taken by port s, and a
  // GDEQ of each group is then refused LOCKED. Port 0 sends each CFG with
  // its GDEQ, which takes the last item, and a GDEQ of each group then finds
  // it EMPTY.
  task automatic sweep_mode_writes();
    configure_every(3);
    for (int start = 0; start < QUEUES_PER_SLICE; start += 15) begin
      fork
        mode_write_owners(0, start);
        mode_write_owners(1, start);
        mode_write_owners(2, start);
        mode_write_owners(3, start);
      join
      group_answers(start, ST_LOCKED);
      for (int q = start; q < start + 15 && q < QUEUES_PER_SLICE; q++)
        for (int s = 0; s < SLICES; s++) begin
          void'(bench.push(0, (2 * q + 2 * s) % CORES, OP_CFG, s * QUEUES_PER_SLICE + q, 0,
                           cfg_word(0, 0, MODE_ATOMIC, 0, 1) | (bench.next_random() & (CFG_UNUSED | 64'hFF)), ST_OK));
          void'(bench.push(0, (2 * q + 2 * s + 1) % CORES, OP_GDEQ, s * QUEUES_PER_SLICE + sweep_group(q), 0, 0, ST_OK));
          bench.together(0, 2);
        end
      wait_idle();
      group_answers(start, ST_EMPTY);
      release_all(0);
      for (int p = 1; p < SLICES; p++)
        bench.push_releases(p);
      wait_idle();
    end
  endtask

  // One GDEQ to the group of each queue of a batch, from port s to slice s
  task automatic group_answers(int start, int want);
    for (int s = 0; s < SLICES; s++)
      for (int q = start; q < start + 15 && q < QUEUES_PER_SLICE; q++)
        void'(bench.push(s, q % CORES, OP_GDEQ, s * QUEUES_PER_SLICE + sweep_group(q), 0, 0, want));
    wait_idle();
  endtask

  task automatic mode_write_owners(int slice, int start);
    int q;
    for (int i = start; i < start + 15 && i < QUEUES_PER_SLICE; i++) begin
      q = slice * QUEUES_PER_SLICE + i;
      spread_fill(slice, q, 2, 2 * i);
    end
    for (int i = start; i < start + 15 && i < QUEUES_PER_SLICE; i++)
      void'(bench.push(slice, i % CORES, OP_DEQ, slice * QUEUES_PER_SLICE + i, 0, 0, ST_OK));
    wait_port(slice);
  endtask

  // After reset every queue is PARALLEL in group 0 with weight 1. Upwards,
  // each queue gets an ENQ with a GDEQ right behind, then a DEQ with two
  // GDEQs right behind; downwards, each pick wraps past queue 255.
  task automatic sweep_reset(int slice);
    int base;
    int port;
    int c;
    base = slice * QUEUES_PER_SLICE;
    port = slice;
    c = 0;
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      void'(bench.push(port, c % CORES, OP_ENQ, base + q, 0, bench.new_descriptor(port, c % CORES, base + q), ST_OK));
      void'(bench.push(port, (c + 1) % CORES, OP_GDEQ, base, 0, 0, ST_OK));
      bench.together(port, 2);
      bench.fill(port, base + q, 2);
      void'(bench.push(port, (c + 2) % CORES, OP_DEQ, base + q, 0, 0, ST_OK));
      void'(bench.push(port, (c + 3) % CORES, OP_GDEQ, base, 0, 0, ST_OK));
      void'(bench.push(port, (c + 4) % CORES, OP_GDEQ, base, 0, 0, ST_EMPTY));
      bench.together(port, 3);
      c += 5;
      if (q % 2 == 1)
        release_port(port);
    end
    for (int q = QUEUES_PER_SLICE - 1; q >= 0; q--) begin
      void'(bench.push(port, c % CORES, OP_ENQ, base + q, 0, bench.new_descriptor(port, c % CORES, base + q), ST_OK));
      void'(bench.push(port, (c + 1) % CORES, OP_GDEQ, base, 0, 0, ST_OK));
      void'(bench.push(port, (c + 2) % CORES, OP_GDEQ, base, 0, 0, ST_EMPTY));
      bench.together(port, 3);
      c += 3;
      if (q % 4 == 0)
        release_port(port);
    end
  endtask

  // Every slot of the slice in queue 255, then for each other queue an ENQ
  // refused FULL with a GDEQ right behind, which must not count it as work.
  // Last, every mix of four ENQs and DEQs back to back with 0 to 3 slots
  // free.
  task automatic sweep_full(int slice);
    int base;
    int port;
    base = slice * QUEUES_PER_SLICE;
    port = slice;
    bench.fill(port, base + 255, SLOTS_PER_SLICE);
    wait_port(port);
    for (int q = 0; q < 255; q++) begin
      void'(bench.push(port, q % 4, OP_ENQ, base + q, 0, bench.new_descriptor(port, q % 4, base + q), ST_FULL));
      void'(bench.push(port, q % 4 + 4, OP_GDEQ, base, 0, 0, ST_OK));
      bench.together(port, 2);
      void'(bench.push_enq(port, (q + 1) % 4, base + 255, ST_OK));
      if (q % 8 == 7)
        release_port(port);
    end
    release_port(port);

    // with 0 to 3 slots free, four ENQs and DEQs back to back
    for (int free = 0; free < 4; free++)
      for (int pattern = 0; pattern < 16; pattern++) begin
        for (int i = 0; i < free; i++)
          void'(bench.push(port, i, OP_DEQ, base + 255, 0, 0, ST_OK));
        release_port(port);
        for (int i = 0; i < 4; i++)
          if (pattern[i])
            void'(bench.push(port, i, OP_DEQ, base + 255, 0, 0, ST_OK));
          else
            void'(bench.push_enq(port, i, base + 255, -1));
        bench.together(port, 4);
        release_port(port);
        spread_fill(port, base + 255, SLOTS_PER_SLICE - bench.model.used_slots[slice], 0);
        wait_port(port);
      end
  endtask

  // Random descriptors from every port through every slice's link
  task automatic every_port_every_slice();
    int q;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLICES; s++) begin
        q = s * QUEUES_PER_SLICE + 16 + p;
        bench.fill(p, q, 6);
      end
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 6; i++)
          void'(bench.push(p, (s + i) % CORES, OP_DEQ, s * QUEUES_PER_SLICE + 16 + p, 0, bench.next_random(), ST_OK));
    wait_idle();
    release_everything();
  endtask
