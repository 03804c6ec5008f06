// Mesh-stop clients, request generators and response checks of the bench
package wqs_bench_pkg;
  import wqs_ref_pkg::*;

  // RUN SETTINGS
  localparam longint RUN_LIMIT = 60000;      // cycles in a run, unless it sets its own
  localparam longint SILENCE_LIMIT = 2000;   // cycles without a response while one is owed
  localparam int     ERROR_LIMIT = 10;
  localparam int     INIT_CYCLES = 128;
  localparam int     REQUEST_CREDITS = 4;

  localparam int GEN_NONE     = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_UNIFORM  = 2;
  localparam int GEN_HOT      = 3;
  localparam int GEN_DRAIN    = 4;

  localparam int HOT_ENQ       = 0;
  localparam int HOT_DEQ       = 1;
  localparam int HOT_ALTERNATE = 2;
  localparam int HOT_RANDOM    = 3;
  localparam int HOT_RELEASE   = 4;

  typedef struct {
    request_t    req;
    int          id;
    longint      not_before;
    int          want;            // status the test asks for, or -1
    bit          keep;            // store the response for the test
    int          burst;           // commands from this one sent in consecutive cycles
  } command_t;

  typedef struct {
    request_t    req;
    response_t   expected;
    int          id;
    int          want;
    bit          keep;
    bit          free_order;      // the slice's tag order was free at X1
    longint      send_edge;
  } record_t;

  typedef struct {
    int          queue;
    int          enq_port;
    longint      enq_send;
    longint      enq_response;
    int          enq_status;      // -1 while in flight
    bit          dequeued;
    int          deq_port;
    longint      deq_send;
    longint      deq_response;
    int          deq_mode;
    int          deq_epoch;       // mode writes of the queue before the DEQ
    int          stamp;           // from the REL answer, -1 before
    int          release_count;
    bit          released;
  } item_t;

  typedef struct {
    int          queue;
    longint      send_edge;
    longint      response_edge;
  } empty_answer_t;

  class wqs_bench;

    // RUN STATE
    logic [63:0]  seed;
    logic [63:0]  random_state;
    longint       cycle;
    longint       run_limit;
    int           errors;
    bit           trace;
    bit           stop;
    wqs_ref       model;
    bit           exact_mode;     // responses are predicted by the model
    bit           random_descriptors;  // the whole upper word of a descriptor is random

    // MESH STOPS
    int           request_credits[PORTS];
    longint       credits_seen[PORTS];
    longint       requests_sent[PORTS];
    longint       first_credit_edge[PORTS];
    int           response_depth[PORTS];
    bit           response_started[PORTS];
    int           response_pending[PORTS];
    int           response_occupancy[PORTS];
    bit           response_withhold[PORTS];
    longint       response_pulses[PORTS];
    longint       last_pulse_edge[PORTS];
    longint       responses_seen[PORTS];
    bit           port_paused[PORTS];
    int           generator[PORTS];

    // RESET
    longint       reset_edges;
    longint       release_edge;
    bit           reset_done;
    bit           ready_checked;

    // REQUESTS AND RESPONSES
    command_t     commands[PORTS][$];
    record_t      outstanding[PORTS][CORES];
    bit           busy[PORTS][CORES];
    int           next_id;
    response_t    kept_response[int];
    longint       kept_latency[int];
    longint       kept_send[int];
    longint       last_response_edge;
    longint       total_responses;
    longint       total_credit_pulses;

    // requests on the pins outside the protocol
    bit           raw_armed[PORTS];
    longint       raw_edge[PORTS];
    logic [95:0]  raw_bits[PORTS];

    // ITEMS AND TAGS
    item_t        items[logic [63:0]];
    logic [63:0]  queue_log[QUEUES][$];
    int           held_core[TAGS];              // global core plus one, 0 when free
    logic [63:0]  held_item[TAGS];
    int           releases_in_flight[TAGS];
    int           view_mode[QUEUES];
    int           view_group[QUEUES];
    int           view_weight[QUEUES];
    int           mode_writes[QUEUES];
    empty_answer_t empty_answers[$];
    longint       descriptor_serial;
    logic [63:0]  descriptor_state;

    // GENERATORS
    int           held_tags[PORTS * CORES][$];
    int           drain_left[QUEUES];
    int           workload_base[PORTS];
    int           hot_queue;
    int           hot_mix;
    int           hot_hold_limit;
    int           uniform_groups;

    // MEASUREMENT
    longint       window_start_edge;
    longint       window_start_pulses;

    function new(logic [63:0] run_seed);
      seed = run_seed;
      random_state = run_seed * 64'h9E3779B97F4A7C15 + 64'h1234567;
      cycle = 0;
      run_limit = RUN_LIMIT;
      errors = 0;
      trace = 0;
      stop = 0;
      model = new;
      exact_mode = 1;
      random_descriptors = 0;
      next_id = 0;
      descriptor_serial = 0;
      descriptor_state = run_seed * 64'hC2B2AE3D27D4EB4F + 64'h165667B1;
      reset_edges = 0;
      release_edge = 0;
      reset_done = 0;
      ready_checked = 1;
      last_response_edge = 0;
      total_responses = 0;
      total_credit_pulses = 0;
      hot_queue = 0;
      hot_mix = HOT_ENQ;
      hot_hold_limit = 1;
      uniform_groups = 2;
      window_start_edge = 0;
      window_start_pulses = 0;
      for (int p = 0; p < PORTS; p++) begin
        raw_armed[p] = 0;
        raw_edge[p] = 0;
        raw_bits[p] = '0;
        workload_base[p] = (p / 2) * QUEUES_PER_SLICE + (p % 2) * 16;
      end
      default_ports();
      clear_clients();
      clear_bookkeeping();
    endfunction

    // RANDOM NUMBERS
    function logic [63:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(int limit);
      logic [63:0] value;
      value = next_random();
      return int'(value[47:16] % limit);
    endfunction

    // FAULTS
    function void fault(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= ERROR_LIMIT)
        stop = 1;
    endfunction

    // DESCRIPTORS
    // The low word is an invertible mix of a serial number, so descriptors
    // never repeat, and bits [47:32] are random. Descriptors draw on a random
    // stream of their own, which leaves the generators' choices alone.
    function logic [31:0] mix_serial(logic [31:0] serial);
      logic [31:0] value;
      value = serial ^ (serial >> 16);
      value = value * 32'h7FEB352D;
      value = value ^ (value >> 15);
      value = value * 32'h846CA68B;
      return value ^ (value >> 16);
    endfunction

    function logic [63:0] new_descriptor(int port, int core, int queue);
      logic [63:0] value;
      descriptor_serial++;
      descriptor_state = descriptor_state ^ (descriptor_state << 13);
      descriptor_state = descriptor_state ^ (descriptor_state >> 7);
      descriptor_state = descriptor_state ^ (descriptor_state << 17);
      value[63:54] = 10'(queue);
      value[53:51] = 3'(port);
      value[50:48] = 3'(core);
      value[47:32] = descriptor_state[47:32];
      if (random_descriptors)
        value[63:48] = descriptor_state[63:48];
      value[31:0] = mix_serial(32'(descriptor_serial));
      return value;
    endfunction

    function int global_core(int port, logic [2:0] core);
      return port * CORES + int'(core);
    endfunction

    function int request_slice(request_t r);
      if (r.opcode == OP_REL)
        return int'(r.tag[8:7]);
      return int'(r.queue[9:8]);
    endfunction

    // X1 order of two requests, as far as the pins show it
    function bit surely_before(int port_a, longint send_a, longint response_a, int port_b, longint send_b);
      if (port_a == port_b && send_a < send_b)
        return 1;
      return response_a >= 0 && response_a <= send_b;
    endfunction

    // CLIENT STATE
    function void default_ports();
      for (int p = 0; p < PORTS; p++) begin
        response_depth[p] = 15;
        response_withhold[p] = 0;
        port_paused[p] = 0;
      end
    endfunction

    function void clear_clients();
      for (int p = 0; p < PORTS; p++) begin
        request_credits[p] = 0;
        credits_seen[p] = 0;
        requests_sent[p] = 0;
        first_credit_edge[p] = -1;
        response_started[p] = 0;
        response_pending[p] = 0;
        response_occupancy[p] = 0;
        response_pulses[p] = 0;
        last_pulse_edge[p] = -10;
        responses_seen[p] = 0;
        generator[p] = GEN_NONE;
        commands[p].delete();
        for (int c = 0; c < CORES; c++)
          busy[p][c] = 0;
      end
      for (int g = 0; g < PORTS * CORES; g++)
        held_tags[g].delete();
    endfunction

    function void clear_bookkeeping();
      items.delete();
      empty_answers.delete();
      for (int q = 0; q < QUEUES; q++) begin
        queue_log[q].delete();
        view_mode[q] = MODE_PARALLEL;
        view_group[q] = 0;
        view_weight[q] = 1;
        mode_writes[q] = 0;
        drain_left[q] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        held_core[t] = 0;
        held_item[t] = '0;
        releases_in_flight[t] = 0;
      end
      model.reset_all();
    endfunction

    // COMMANDS
    function command_t make_command(int port, int core, logic [2:0] opcode, int queue, int tag, logic [63:0] data);
      command_t command;
      command.req.port = port;
      command.req.opcode = opcode;
      command.req.core = 3'(core);
      command.req.queue = 10'(queue);
      command.req.tag = 9'(tag);
      command.req.data = data;
      command.req.pad = '0;
      command.id = next_id++;
      command.not_before = 0;
      command.want = -1;
      command.keep = 0;
      command.burst = 0;
      return command;
    endfunction

    function int push(int port, int core, logic [2:0] opcode, int queue, int tag, logic [63:0] data, int want);
      command_t command;
      command = make_command(port, core, opcode, queue, tag, data);
      command.want = want;
      command.keep = 1;
      commands[port].push_back(command);
      return command.id;
    endfunction

    function int push_at(int port, int core, logic [2:0] opcode, int queue, int tag, logic [63:0] data, int want,
                         longint not_before, logic [6:0] pad);
      command_t command;
      command = make_command(port, core, opcode, queue, tag, data);
      command.want = want;
      command.keep = 1;
      command.not_before = not_before;
      command.req.pad = pad;
      commands[port].push_back(command);
      return command.id;
    endfunction

    function logic [63:0] push_enq(int port, int core, int queue, int want);
      logic [63:0] descriptor;
      descriptor = new_descriptor(port, core, queue);
      void'(push(port, core, OP_ENQ, queue, 0, descriptor, want));
      return descriptor;
    endfunction

    // The last count commands of a port leave in consecutive cycles, so they
    // reach their slice back to back.
    function void together(int port, int count);
      commands[port][commands[port].size() - count].burst = count;
    endfunction

    // A burst starts only when the port holds a credit for each of its
    // commands and all of their cores are free and distinct.
    function bit burst_ready(int port);
      bit taken[CORES];
      int count;
      count = commands[port][0].burst;
      if (count < 2)
        return 1;
      if (commands[port].size() < count || request_credits[port] < count)
        return 0;
      for (int c = 0; c < CORES; c++)
        taken[c] = busy[port][c];
      for (int i = 0; i < count; i++) begin
        if (taken[commands[port][i].req.core])
          return 0;
        taken[commands[port][i].req.core] = 1;
      end
      return 1;
    endfunction

    // Each port owns the queues it fills, so the order within every queue is
    // the port's order.
    function void fill(int port, int queue, int count);
      for (int i = 0; i < count; i++)
        void'(push_enq(port, i % CORES, queue, -1));
    endfunction

    // Releases take the cores in turn, so that one core holding many tags
    // does not keep the others waiting behind it.
    function void push_releases(int port);
      int g;
      int most;
      most = 0;
      for (int c = 0; c < CORES; c++)
        if (held_tags[global_core(port, 3'(c))].size() > most)
          most = held_tags[global_core(port, 3'(c))].size();
      for (int i = 0; i < most; i++)
        for (int c = 0; c < CORES; c++) begin
          g = global_core(port, 3'(c));
          if (i < held_tags[g].size())
            void'(push(port, c, OP_REL, 0, held_tags[g][i], 0, ST_OK));
        end
    endfunction

    function int held_tags_of_port(int port);
      int count;
      count = 0;
      for (int c = 0; c < CORES; c++)
        count += held_tags[global_core(port, 3'(c))].size();
      return count;
    endfunction

    function bit port_busy(int port);
      for (int c = 0; c < CORES; c++)
        if (busy[port][c])
          return 1;
      return 0;
    endfunction

    function bit any_busy();
      for (int p = 0; p < PORTS; p++)
        if (port_busy(p))
          return 1;
      return 0;
    endfunction

    function bit idle();
      for (int p = 0; p < PORTS; p++)
        if (commands[p].size() > 0 || port_busy(p))
          return 0;
      return 1;
    endfunction

    function bit ready();
      for (int p = 0; p < PORTS; p++)
        if (credits_seen[p] < REQUEST_CREDITS)
          return 0;
      return 1;
    endfunction

    function void report_outstanding();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CORES; c++)
          if (busy[p][c])
            $display("  outstanding since cycle %0d: %s", outstanding[p][c].send_edge, request_text(outstanding[p][c].req));
    endfunction

    // Set up a drain of every item left, each queue from one port of its
    // slice; returns the number of items to dequeue.
    function int start_drain();
      int left;
      left = 0;
      for (int q = 0; q < QUEUES; q++)
        drain_left[q] = 0;
      foreach (items[d])
        if (items[d].enq_status == ST_OK && !items[d].dequeued) begin
          drain_left[items[d].queue]++;
          left++;
        end
      for (int p = 0; p < PORTS; p++)
        generator[p] = GEN_DRAIN;
      return left;
    endfunction

    function int drain_pending();
      int pending;
      pending = 0;
      for (int q = 0; q < QUEUES; q++)
        pending += drain_left[q];
      for (int g = 0; g < PORTS * CORES; g++)
        pending += held_tags[g].size();
      return pending;
    endfunction

    function void push_empty_checks();
      for (int q = 0; q < QUEUES; q++)
        if (queue_log[q].size() > 0)
          void'(push(2 * (q / QUEUES_PER_SLICE) + (q % 2), q % CORES, OP_DEQ, q, 0, 0, ST_EMPTY));
    endfunction

    function int items_left();
      int left;
      left = 0;
      foreach (items[d])
        if (items[d].enq_status == ST_OK && !items[d].dequeued)
          left++;
      return left;
    endfunction

    function void all_generators(int kind);
      for (int p = 0; p < PORTS; p++)
        generator[p] = kind;
    endfunction

    function void open_window();
      window_start_edge = cycle;
      window_start_pulses = total_credit_pulses;
    endfunction

    function real window_rate();
      return real'(total_credit_pulses - window_start_pulses) / real'(cycle - window_start_edge);
    endfunction

    // SENDING
    function bit order_is_free(int port, request_t r);
      int slice;
      slice = request_slice(r);
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CORES; c++)
          if (busy[p][c] && request_slice(outstanding[p][c].req) == slice &&
              (outstanding[p][c].req.opcode == OP_DEQ || outstanding[p][c].req.opcode == OP_GDEQ ||
               outstanding[p][c].req.opcode == OP_REL))
            if (p != port || cycle - outstanding[p][c].send_edge > 4)
              return 1;
      return 0;
    endfunction

    function void note_send(int port, record_t rec);
      request_t r;
      item_t entry;
      r = rec.req;
      if (r.opcode == OP_ENQ) begin
        if (items.exists(r.data)) begin
          fault($sformatf("bench reused descriptor %h", r.data));
        end else begin
          entry.queue = r.queue;
          entry.enq_port = port;
          entry.enq_send = cycle;
          entry.enq_response = -1;
          entry.enq_status = -1;
          entry.dequeued = 0;
          entry.deq_port = -1;
          entry.deq_send = -1;
          entry.deq_response = -1;
          entry.deq_mode = 0;
          entry.deq_epoch = 0;
          entry.stamp = -1;
          entry.release_count = -1;
          entry.released = 0;
          items[r.data] = entry;
          queue_log[r.queue].push_back(r.data);
        end
      end
      if (r.opcode == OP_REL)
        releases_in_flight[r.tag]++;
    endfunction

    function void send(int port, command_t command);
      record_t rec;
      rec.req = command.req;
      rec.id = command.id;
      rec.want = command.want;
      rec.keep = command.keep;
      rec.send_edge = cycle;
      rec.free_order = order_is_free(port, command.req);
      if (exact_mode)
        rec.expected = model.apply(command.req, command.id);
      else
        rec.expected = '{status: 3'd7, core: command.req.core, tag: '0, data: '0};
      note_send(port, rec);
      outstanding[port][command.req.core] = rec;
      busy[port][command.req.core] = 1;
      request_credits[port]--;
      requests_sent[port]++;
      if (trace)
        $display("cycle %0d send %s", cycle, request_text(command.req));
    endfunction

    // RESPONSE CHECKS
    function void check_form(record_t rec, response_t rsp);
      request_t r;
      string where;
      r = rec.req;
      where = $sformatf("%s sent at cycle %0d answered %s", request_text(r), rec.send_edge, response_text(rsp));
      case (r.opcode)
        OP_ENQ: begin
          if (rsp.status != ST_OK && rsp.status != ST_FULL)
            fault({where, ": ENQ answers OK or FULL"});
          if (rsp.tag != 0 || rsp.data != 0)
            fault({where, ": ENQ answer carries no tag or data"});
        end
        OP_DEQ, OP_GDEQ: begin
          if (!(rsp.status inside {ST_OK, ST_EMPTY, ST_LOCKED, ST_RETRY}))
            fault({where, ": illegal status for a dequeue"});
          if (rsp.status != ST_OK && (rsp.tag != 0 || rsp.data != 0))
            fault({where, ": a dequeue without OK carries no tag or data"});
          if (rsp.status == ST_OK && int'(rsp.tag[8:7]) != int'(r.queue[9:8]))
            fault({where, ": tag of another slice"});
        end
        OP_REL: begin
          if (!(rsp.status inside {ST_OK, ST_RETRY, ST_BAD_TAG}))
            fault({where, ": illegal status for REL"});
          if (rsp.tag != r.tag)
            fault({where, ": REL answer echoes the request's tag"});
          if (rsp.status != ST_OK && rsp.data != 0)
            fault({where, ": REL without OK carries no data"});
          if (rsp.status == ST_OK && rsp.data[63:16] != 0)
            fault({where, ": REL data above bit 15 is zero"});
        end
        OP_CFG: begin
          if (rsp.status != ST_OK && rsp.status != ST_BAD_OP)
            fault({where, ": CFG answers OK or BAD_OP"});
          if (rec.req.port != 0 && rsp.status != ST_BAD_OP)
            fault({where, ": CFG from a port other than 0 is BAD_OP"});
          if (rsp.tag != 0 || rsp.data != 0)
            fault({where, ": CFG answer carries no tag or data"});
        end
        default: begin
          if (rsp.status != ST_BAD_OP || rsp.tag != 0 || rsp.data != 0)
            fault({where, ": undefined opcode is BAD_OP with no tag or data"});
        end
      endcase
    endfunction

    function void check_exact(record_t rec, response_t rsp);
      string where;
      string problem;
      bit tag_checked;
      where = $sformatf("%s sent at cycle %0d: expected %s, seen %s",
                        request_text(rec.req), rec.send_edge, response_text(rec.expected), response_text(rsp));
      tag_checked = (rec.req.opcode == OP_DEQ || rec.req.opcode == OP_GDEQ) &&
                    rec.expected.status == ST_OK && rsp.status == ST_OK;
      if (rsp.status != rec.expected.status || rsp.core != rec.expected.core || rsp.data !== rec.expected.data ||
          (!tag_checked && rsp.tag != rec.expected.tag))
        fault(where);
      problem = model.observe(rec.req, rec.expected, rec.id, rsp, rec.free_order);
      if (problem != "")
        fault({where, ": ", problem});
    endfunction

    // An ATOMIC flow may not be taken while another core surely still holds
    // an item taken before this request was sent and not yet released. A
    // mode write clears the owner, so items taken before it do not count.
    function void check_single_owner(int q, int core_number, longint send_edge, string where);
      for (int t = 0; t < TAGS; t++)
        if (held_core[t] != 0 && held_core[t] != core_number + 1 && items.exists(held_item[t]))
          if (items[held_item[t]].queue == q && items[held_item[t]].deq_response <= send_edge &&
              items[held_item[t]].deq_epoch == mode_writes[q] && releases_in_flight[t] == 0)
            fault({where, $sformatf(": ATOMIC queue %0d is held by core %0d", q, held_core[t] - 1)});
    endfunction

    function void note_response(int port, record_t rec, response_t rsp);
      request_t r;
      int core_number;
      int q;
      int t;
      string where;
      r = rec.req;
      core_number = global_core(port, r.core);
      where = $sformatf("%s sent at cycle %0d answered %s", request_text(r), rec.send_edge, response_text(rsp));

      case (r.opcode)
        OP_ENQ: begin
          if (items.exists(r.data)) begin
            items[r.data].enq_response = cycle;
            items[r.data].enq_status = rsp.status;
            if (rsp.status == ST_FULL && items[r.data].dequeued)
              fault({where, ": descriptor refused FULL was dequeued"});
          end
        end

        OP_DEQ, OP_GDEQ: begin
          if (rsp.status == ST_OK) begin
            if (!items.exists(rsp.data)) begin
              fault({where, ": descriptor never enqueued"});
            end else begin
              q = items[rsp.data].queue;
              if (items[rsp.data].enq_status == ST_FULL)
                fault({where, ": descriptor was refused FULL"});
              if (items[rsp.data].dequeued)
                fault({where, ": descriptor dequeued twice"});
              if (r.opcode == OP_DEQ && q != int'(r.queue))
                fault({where, $sformatf(": descriptor of queue %0d", q)});
              if (r.opcode == OP_GDEQ && (q / QUEUES_PER_SLICE != int'(r.queue[9:8]) || view_group[q] != int'(r.queue[3:0])))
                fault({where, $sformatf(": descriptor of queue %0d outside the group", q)});
              if (r.opcode == OP_GDEQ && view_weight[q] == 0)
                fault({where, $sformatf(": GDEQ picked queue %0d of weight 0", q)});
              t = rsp.tag;
              if (held_core[t] != 0)
                fault({where, ": tag is still held"});
              if (view_mode[q] == MODE_ATOMIC)
                check_single_owner(q, core_number, rec.send_edge, where);
              items[rsp.data].dequeued = 1;
              items[rsp.data].deq_port = port;
              items[rsp.data].deq_send = rec.send_edge;
              items[rsp.data].deq_response = cycle;
              items[rsp.data].deq_mode = view_mode[q];
              items[rsp.data].deq_epoch = mode_writes[q];
              held_core[t] = core_number + 1;
              held_item[t] = rsp.data;
              held_tags[core_number].push_back(t);
            end
          end
          if (rsp.status == ST_EMPTY && r.opcode == OP_DEQ)
            empty_answers.push_back('{queue: int'(r.queue), send_edge: rec.send_edge, response_edge: cycle});
          if (rsp.status == ST_LOCKED && r.opcode == OP_DEQ && view_mode[r.queue] != MODE_ATOMIC)
            fault({where, ": LOCKED on a queue that is not ATOMIC"});
        end

        OP_REL: begin
          t = r.tag;
          releases_in_flight[t]--;
          if (rsp.status == ST_OK) begin
            if (held_core[t] != core_number + 1) begin
              fault({where, ": REL answered OK for a core that does not hold the tag"});
            end else begin
              if (items.exists(held_item[t])) begin
                items[held_item[t]].stamp = rsp.data[7:0];
                items[held_item[t]].release_count = rsp.data[15:8];
                items[held_item[t]].released = 1;
                if (items[held_item[t]].deq_mode == MODE_PARALLEL && rsp.data != 0)
                  fault({where, ": release of a PARALLEL item carries sequence 0 and count 0"});
              end
              held_core[t] = 0;
            end
            for (int i = 0; i < held_tags[core_number].size(); i++)
              if (held_tags[core_number][i] == t) begin
                held_tags[core_number].delete(i);
                break;
              end
          end
          if (!exact_mode && rsp.status != ST_OK)
            fault({where, ": release by the holder with no other release in flight"});
        end

        OP_CFG: begin
          if (rsp.status == ST_OK) begin
            if (r.data[16]) begin
              view_group[r.queue] = r.data[3:0];
              if (r.queue % QUEUES_PER_SLICE < WEIGHTED_QUEUES_MIN)
                view_weight[r.queue] = r.data[7:4];
            end
            if (r.data[17]) begin
              view_mode[r.queue] = r.data[9:8];
              mode_writes[r.queue]++;
            end
          end
        end

        default: ;
      endcase
    endfunction

    function void take_response(int port, logic [79:0] bits);
      response_t rsp;
      record_t rec;
      longint usable;
      rsp = unpack_response(bits);
      responses_seen[port]++;
      response_occupancy[port]++;
      total_responses++;
      last_response_edge = cycle;

      // a credit pulse seen by the top at an edge can be spent at that edge
      usable = response_pulses[port] - ((last_pulse_edge[port] == cycle - 1) ? 1 : 0);
      if (responses_seen[port] > usable)
        fault($sformatf("port %0d: response %0d sent with only %0d response credits returned",
                        port, responses_seen[port], usable));
      if (response_occupancy[port] > response_depth[port])
        fault($sformatf("port %0d: response buffer of %0d entries overflows", port, response_depth[port]));

      if (!busy[port][rsp.core]) begin
        fault($sformatf("port %0d: response %s with no request of core %0d outstanding",
                        port, response_text(rsp), rsp.core));
        return;
      end
      rec = outstanding[port][rsp.core];
      busy[port][rsp.core] = 0;
      if (trace)
        $display("cycle %0d response port %0d %s", cycle, port, response_text(rsp));

      check_form(rec, rsp);
      if (exact_mode)
        check_exact(rec, rsp);
      if (rec.want >= 0 && int'(rsp.status) != rec.want)
        fault($sformatf("%s sent at cycle %0d answered %s, the test asks for %s", request_text(rec.req),
                        rec.send_edge, response_text(rsp), status_name(3'(rec.want))));
      note_response(port, rec, rsp);
      if (rec.keep) begin
        kept_response[rec.id] = rsp;
        kept_latency[rec.id] = cycle - rec.send_edge - 1;
        kept_send[rec.id] = rec.send_edge;
      end
    endfunction

    // GENERATORS
    function int free_core(int port);
      int start;
      int c;
      start = random_below(CORES);
      for (int i = 0; i < CORES; i++) begin
        c = (start + i) % CORES;
        if (!busy[port][c])
          return c;
      end
      return -1;
    endfunction

    function command_t release_command(int port, int core);
      int t;
      t = held_tags[global_core(port, 3'(core))][0];
      return make_command(port, core, OP_REL, random_below(QUEUES), t, next_random());
    endfunction

    function int lightest_queue(int base);
      int best;
      best = base;
      for (int q = base; q < base + 16; q++)
        if (model.queue_count(q) < model.queue_count(best))
          best = q;
      return best;
    endfunction

    function int heaviest_queue(int base);
      int best;
      best = base;
      for (int q = base; q < base + 16; q++)
        if (model.queue_count(q) > model.queue_count(best))
          best = q;
      return best;
    endfunction

    function bit generate_command(int port, output command_t command);
      int c;
      int g;
      int q;
      int pick;
      c = free_core(port);
      if (c < 0)
        return 0;
      g = global_core(port, 3'(c));

      case (generator[port])
        GEN_WORKLOAD: begin
          pick = random_below(100);
          if (held_tags[g].size() >= 3 || (pick >= 90 && held_tags[g].size() > 0)) begin
            command = release_command(port, c);
            return 1;
          end
          q = workload_base[port] + random_below(16);
          if (pick < 45) begin
            if (model.queue_count(q) >= 24)
              q = lightest_queue(workload_base[port]);
            command = make_command(port, c, OP_ENQ, q, 0, new_descriptor(port, c, q));
          end else begin
            if (model.queue_count(q) <= 2)
              q = heaviest_queue(workload_base[port]);
            command = make_command(port, c, OP_DEQ, q, 0, next_random());
          end
          return 1;
        end

        GEN_UNIFORM: begin
          pick = random_below(100);
          if (held_tags[g].size() >= 2 || (pick >= 88 && held_tags[g].size() > 0)) begin
            command = release_command(port, c);
            return 1;
          end
          q = random_below(SLICES) * QUEUES_PER_SLICE + 100 + random_below(16);
          if (pick < 48)
            command = make_command(port, c, OP_ENQ, q, 0, new_descriptor(port, c, q));
          else if (pick < 78)
            command = make_command(port, c, OP_DEQ, q, 0, next_random());
          else
            command = make_command(port, c, OP_GDEQ, (q & ~15) | (1 + random_below(uniform_groups)), 0, next_random());
          return 1;
        end

        GEN_HOT: begin
          if (hot_mix == HOT_RELEASE) begin
            if (held_tags[g].size() == 0)
              return 0;
            command = release_command(port, c);
            return 1;
          end
          if (held_tags[g].size() >= hot_hold_limit ||
              (hot_mix != HOT_DEQ && held_tags[g].size() > 0 && random_below(3) == 0)) begin
            command = release_command(port, c);
            return 1;
          end
          case (hot_mix)
            HOT_ENQ:       pick = 0;
            HOT_DEQ:       pick = 1;
            HOT_ALTERNATE: pick = (requests_sent[port] % 2 == 0) ? 0 : 1;
            default:       pick = random_below(2);
          endcase
          if (pick == 0)
            command = make_command(port, c, OP_ENQ, hot_queue, 0, new_descriptor(port, c, hot_queue));
          else
            command = make_command(port, c, OP_DEQ, hot_queue, 0, next_random());
          return 1;
        end

        GEN_DRAIN: begin
          if (held_tags[g].size() > 0) begin
            command = release_command(port, c);
            return 1;
          end
          // one core takes every item of an ATOMIC queue, so the drain
          // never finds it LOCKED by itself
          for (int i = port % 2; i < QUEUES_PER_SLICE; i += 2) begin
            q = (port / 2) * QUEUES_PER_SLICE + i;
            if (drain_left[q] > 0 && (view_mode[q] != MODE_ATOMIC || c == q % CORES)) begin
              drain_left[q]--;
              command = make_command(port, c, OP_DEQ, q, 0, next_random());
              return 1;
            end
          end
          return 0;
        end

        default: return 0;
      endcase
    endfunction

    // PIN ACTIVITY AT ONE EDGE
    // Takes the values sampled at this edge and returns the values to drive
    // for the next cycle.
    function void step(logic reset_n, logic [7:0] req_credit, logic [7:0] rsp_valid, logic [639:0] rsp_data,
                       logic [767:0] old_req_data,
                       output logic [7:0] req_valid, output logic [767:0] req_data, output logic [7:0] rsp_credit);
      command_t command;
      cycle++;
      req_data = old_req_data;
      req_valid = '0;
      rsp_credit = '0;

      if (reset_n !== 1'b1) begin
        // MESH STOPS IN RESET
        if (reset_edges == 0) begin
          clear_clients();
          clear_bookkeeping();
        end
        reset_edges++;
        reset_done = 0;
        if (reset_edges > 4 && (rsp_valid !== 8'h00 || req_credit !== 8'h00))
          fault($sformatf("response valid %b or request credit %b during reset", rsp_valid, req_credit));
      end else begin
        if (reset_edges > 0) begin
          release_edge = cycle;
          reset_done = 1;
          ready_checked = 0;
        end
        reset_edges = 0;

        // SAMPLE CREDITS AND RESPONSES
        for (int p = 0; p < PORTS; p++) begin
          if (req_credit[p] === 1'b1) begin
            request_credits[p]++;
            credits_seen[p]++;
            total_credit_pulses++;
            if (first_credit_edge[p] < 0) begin
              first_credit_edge[p] = cycle;
              response_started[p] = 1;
              response_pending[p] += response_depth[p];
              if (cycle - release_edge < INIT_CYCLES)
                fault($sformatf("port %0d: request credit %0d cycles after reset, before initialization ends",
                                p, cycle - release_edge));
            end
            if (credits_seen[p] > requests_sent[p] + REQUEST_CREDITS)
              fault($sformatf("port %0d: %0d request credits for %0d requests", p, credits_seen[p], requests_sent[p]));
          end else if (req_credit[p] !== 1'b0) begin
            fault($sformatf("port %0d: request credit is unknown", p));
          end

          if (rsp_valid[p] === 1'b1)
            take_response(p, rsp_data[80 * p +: 80]);
          else if (rsp_valid[p] !== 1'b0)
            fault($sformatf("port %0d: response valid is unknown", p));
        end
        if (!ready_checked && cycle - release_edge > INIT_CYCLES + 200) begin
          ready_checked = 1;
          if (!ready())
            fault("request credits did not return after reset");
        end

        // RESPONSE BUFFERS AND CREDITS
        for (int p = 0; p < PORTS; p++) begin
          if (!response_withhold[p] && response_occupancy[p] > 0) begin
            response_occupancy[p]--;
            response_pending[p]++;
          end
          if (response_started[p] && response_pending[p] > 0) begin
            rsp_credit[p] = 1'b1;
            response_pending[p]--;
            response_pulses[p]++;
            last_pulse_edge[p] = cycle;
          end
        end

        // REQUESTS
        for (int p = 0; p < PORTS; p++) begin
          req_data[96 * p +: 96] = {next_random(), next_random()} >> 32;
          if (commands[p].size() == 0 && generator[p] != GEN_NONE && !port_paused[p] && request_credits[p] > 0)
            if (generate_command(p, command))
              commands[p].push_back(command);
          if (commands[p].size() > 0 && !port_paused[p]) begin
            command = commands[p][0];
            if (cycle >= command.not_before && !busy[p][command.req.core] && request_credits[p] > 0 && burst_ready(p)) begin
              void'(commands[p].pop_front());
              send(p, command);
              req_valid[p] = 1'b1;
              req_data[96 * p +: 96] = pack_request(command.req);
            end
          end
        end
      end

      for (int p = 0; p < PORTS; p++)
        if (raw_armed[p] && raw_edge[p] == cycle) begin
          raw_armed[p] = 0;
          req_valid[p] = 1'b1;
          req_data[96 * p +: 96] = raw_bits[p];
        end

      // WATCHDOGS
      if (cycle > run_limit) begin
        fault("run limit reached");
        stop = 1;
      end
      if (any_busy() && cycle - last_response_edge > SILENCE_LIMIT) begin
        fault($sformatf("no response for %0d cycles while requests are outstanding", SILENCE_LIMIT));
        report_outstanding();
        stop = 1;
      end
    endfunction

    // CLOSING CHECKS
    // Every descriptor enqueued with OK is dequeued once, and two items of
    // one queue whose ENQs were surely ordered never leave in the other order.
    function void check_items(bit drained);
      logic [63:0] a;
      logic [63:0] b;
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = 0; i < queue_log[q].size(); i++) begin
          a = queue_log[q][i];
          if (drained && items[a].enq_status == ST_OK && !items[a].dequeued)
            fault($sformatf("descriptor %h of queue %0d was never dequeued", a, q));
          if (!items[a].dequeued)
            continue;
          for (int j = i + 1; j < queue_log[q].size(); j++) begin
            b = queue_log[q][j];
            if (!items[b].dequeued)
              continue;
            if (surely_before(items[a].enq_port, items[a].enq_send, items[a].enq_response, items[b].enq_port, items[b].enq_send) &&
                surely_before(items[b].deq_port, items[b].deq_send, items[b].deq_response, items[a].deq_port, items[a].deq_send))
              fault($sformatf("queue %0d: %h enqueued before %h but dequeued after it", q, a, b));
          end
        end
      end
    endfunction

    // A DEQ answered EMPTY is wrong when its queue surely held an item at
    // X1: one whose ENQ was answered OK before the DEQ was sent, and that no
    // dequeue sent before the EMPTY answer arrived can have taken.
    function void check_empty_answers();
      int present;
      logic [63:0] a;
      foreach (empty_answers[e]) begin
        present = 0;
        for (int i = 0; i < queue_log[empty_answers[e].queue].size(); i++) begin
          a = queue_log[empty_answers[e].queue][i];
          if (items[a].enq_status == ST_OK && items[a].enq_response <= empty_answers[e].send_edge &&
              !(items[a].dequeued && items[a].deq_send < empty_answers[e].response_edge))
            present++;
        end
        if (present > 0)
          fault($sformatf("DEQ of queue %0d sent at cycle %0d answered EMPTY while it held %0d items",
                          empty_answers[e].queue, empty_answers[e].send_edge, present));
      end
    endfunction

    // Stamps of an ORDERED or ATOMIC flow count its dequeues in X1 order,
    // and release counts its releases, both from the last mode write.
    function void check_stamps(int q);
      int dequeues;
      int stamp_seen[256];
      int count_seen[256];
      int share;
      logic [63:0] a;
      dequeues = 0;
      for (int i = 0; i < 256; i++) begin
        stamp_seen[i] = 0;
        count_seen[i] = 0;
      end
      for (int i = 0; i < queue_log[q].size(); i++) begin
        a = queue_log[q][i];
        if (items[a].dequeued) begin
          dequeues++;
          if (!items[a].released) begin
            fault($sformatf("queue %0d: item %h was not released", q, a));
          end else begin
            stamp_seen[items[a].stamp]++;
            count_seen[items[a].release_count]++;
          end
        end
      end
      for (int i = 0; i < 256; i++) begin
        share = dequeues / 256 + ((i < dequeues % 256) ? 1 : 0);
        if (stamp_seen[i] != share)
          fault($sformatf("queue %0d: stamp %0d seen %0d times over %0d dequeues", q, i, stamp_seen[i], dequeues));
        if (count_seen[(i + 1) % 256] != share)
          fault($sformatf("queue %0d: release count %0d seen %0d times over %0d releases", q, (i + 1) % 256,
                          count_seen[(i + 1) % 256], dequeues));
      end
    endfunction

  endclass

endpackage
