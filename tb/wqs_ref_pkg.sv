// Reference model of the scheduler operations, applied in X1 order per slice
package wqs_ref_pkg;

  // OPCODES, STATUSES AND MODES
  localparam logic [2:0] OP_ENQ  = 3'd1;
  localparam logic [2:0] OP_DEQ  = 3'd2;
  localparam logic [2:0] OP_GDEQ = 3'd3;
  localparam logic [2:0] OP_REL  = 3'd4;
  localparam logic [2:0] OP_CFG  = 3'd5;

  localparam logic [2:0] ST_OK      = 3'd0;
  localparam logic [2:0] ST_EMPTY   = 3'd1;
  localparam logic [2:0] ST_FULL    = 3'd2;
  localparam logic [2:0] ST_LOCKED  = 3'd3;
  localparam logic [2:0] ST_RETRY   = 3'd4;
  localparam logic [2:0] ST_BAD_TAG = 3'd5;
  localparam logic [2:0] ST_BAD_OP  = 3'd6;

  localparam int MODE_PARALLEL = 0;
  localparam int MODE_ORDERED  = 1;
  localparam int MODE_ATOMIC   = 2;

  // SIZES
  localparam int PORTS            = 8;
  localparam int CORES            = 8;
  localparam int SLICES           = 4;
  localparam int QUEUES_PER_SLICE = 256;
  localparam int QUEUES           = 1024;
  localparam int SLOTS_PER_SLICE  = 1024;
  localparam int TAGS_PER_SLICE   = 128;
  localparam int TAGS             = 512;
  localparam int GROUPS           = 16;

  // Weights are only written below the smallest accepted WEIGHTED_QUEUES, so
  // the model holds for any accepted value of the parameter.
  localparam int WEIGHTED_QUEUES_MIN = 192;

  // Tag states seen from the bench: a tag leaves RESERVED or RELEASING only
  // when the response that frees it has been seen at the client port.
  localparam int TAG_FREE      = 0;
  localparam int TAG_RESERVED  = 1;  // DEQ in flight, will not hold an item
  localparam int TAG_HELD      = 2;  // holds an item
  localparam int TAG_RELEASING = 3;  // REL answered OK in flight

  typedef struct {
    int          port;
    logic [2:0]  opcode;
    logic [2:0]  core;
    logic [9:0]  queue;
    logic [8:0]  tag;
    logic [63:0] data;
    logic [6:0]  pad;
  } request_t;

  typedef struct {
    logic [2:0]  status;
    logic [2:0]  core;
    logic [8:0]  tag;
    logic [63:0] data;
  } response_t;

  // FIELD PACKING
  function automatic logic [95:0] pack_request(request_t r);
    logic [95:0] bits;
    bits = '0;
    bits[2:0] = r.opcode;
    bits[5:3] = r.core;
    bits[15:6] = r.queue;
    bits[24:16] = r.tag;
    bits[31:25] = r.pad;
    bits[95:32] = r.data;
    return bits;
  endfunction

  function automatic response_t unpack_response(logic [79:0] bits);
    response_t r;
    r.status = bits[2:0];
    r.core = bits[5:3];
    r.tag = bits[14:6];
    r.data = bits[79:16];
    return r;
  endfunction

  function automatic string op_name(logic [2:0] opcode);
    case (opcode)
      OP_ENQ:  return "ENQ";
      OP_DEQ:  return "DEQ";
      OP_GDEQ: return "GDEQ";
      OP_REL:  return "REL";
      OP_CFG:  return "CFG";
      default: return $sformatf("OP%0d", opcode);
    endcase
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_OK:      return "OK";
      ST_EMPTY:   return "EMPTY";
      ST_FULL:    return "FULL";
      ST_LOCKED:  return "LOCKED";
      ST_RETRY:   return "RETRY";
      ST_BAD_TAG: return "BAD_TAG";
      ST_BAD_OP:  return "BAD_OP";
      default:    return $sformatf("ST%0d", status);
    endcase
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("port %0d core %0d %s queue %0d tag %0d data %h",
                     r.port, r.core, op_name(r.opcode), r.queue, r.tag, r.data);
  endfunction

  function automatic string response_text(response_t r);
    return $sformatf("%s core %0d tag %0d data %h", status_name(r.status), r.core, r.tag, r.data);
  endfunction

  function automatic logic [63:0] cfg_word(int group, int weight, int mode, bit set_group, bit set_mode);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(group);
    word[7:4] = 4'(weight);
    word[9:8] = 2'(mode);
    word[16] = set_group;
    word[17] = set_mode;
    return word;
  endfunction

  // MODEL
  class wqs_ref;

    // queue contents and configuration
    logic [63:0] items[QUEUES][$];
    int          mode[QUEUES];
    int          group[QUEUES];
    int          weight[QUEUES];
    int          credit[QUEUES];

    // flow state
    bit          owner_valid[QUEUES];
    int          owner[QUEUES];
    int          issue_count[QUEUES];
    int          release_count[QUEUES];

    // slice state
    int          last_pick[SLICES][GROUPS];
    int          used_slots[SLICES];

    // tags and in-flight entries
    int          tag_state[TAGS];
    int          tag_queue[TAGS];
    int          tag_seq[TAGS];
    int          tag_core[TAGS];
    int          tag_mode[TAGS];
    bit          tag_bound[TAGS];      // the DEQ response that took the tag has been seen
    bit          release_in_flight[TAGS];
    int          reserved_by[TAGS];    // request that reserved an unbound tag
    int          tag_of_request[int];

    function new();
      reset_all();
    endfunction

    function void reset_all();
      for (int q = 0; q < QUEUES; q++) begin
        items[q].delete();
        mode[q] = MODE_PARALLEL;
        group[q] = 0;
        weight[q] = 1;
        credit[q] = 1;
        owner_valid[q] = 0;
        owner[q] = 0;
        issue_count[q] = 0;
        release_count[q] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        used_slots[s] = 0;
        for (int g = 0; g < GROUPS; g++)
          last_pick[s][g] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t] = TAG_FREE;
        tag_queue[t] = 0;
        tag_seq[t] = 0;
        tag_core[t] = 0;
        tag_mode[t] = 0;
        tag_bound[t] = 0;
        release_in_flight[t] = 0;
        reserved_by[t] = -1;
      end
      tag_of_request.delete();
    endfunction

    function int lowest_free_tag(int slice);
      for (int t = slice * TAGS_PER_SLICE; t < (slice + 1) * TAGS_PER_SLICE; t++)
        if (tag_state[t] == TAG_FREE)
          return t;
      return -1;
    endfunction

    function int free_tags(int slice);
      int count;
      count = 0;
      for (int t = slice * TAGS_PER_SLICE; t < (slice + 1) * TAGS_PER_SLICE; t++)
        if (tag_state[t] == TAG_FREE)
          count++;
      return count;
    endfunction

    function int queue_count(int q);
      return items[q].size();
    endfunction

    // group pick
    function bit eligible(int q, int g);
      if (group[q] != g)
        return 0;
      if (items[q].size() == 0)
        return 0;
      if (mode[q] == MODE_ATOMIC && owner_valid[q])
        return 0;
      return weight[q] > 0;
    endfunction

    function int group_pick(int slice, int g);
      int base;
      int q;
      bit any_eligible;
      base = slice * QUEUES_PER_SLICE;

      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        q = base + (last_pick[slice][g] + i) % QUEUES_PER_SLICE;
        if (eligible(q, g) && credit[q] > 0)
          return q;
      end

      any_eligible = 0;
      for (int i = 0; i < QUEUES_PER_SLICE; i++)
        if (eligible(base + i, g))
          any_eligible = 1;
      if (!any_eligible)
        return -1;

      for (int i = 0; i < QUEUES_PER_SLICE; i++)
        if (group[base + i] == g)
          credit[base + i] = weight[base + i];

      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        q = base + (last_pick[slice][g] + i) % QUEUES_PER_SLICE;
        if (eligible(q, g))
          return q;
      end
      return -1;
    endfunction

    // The pick does not look at the owner, so even the owner's own GDEQ is
    // answered LOCKED.
    function bit group_locked(int slice, int g);
      int q;
      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        q = slice * QUEUES_PER_SLICE + i;
        if (group[q] == g && items[q].size() > 0 && mode[q] == MODE_ATOMIC && owner_valid[q])
          return 1;
      end
      return 0;
    endfunction

    // pop of a chosen queue, for DEQ and GDEQ
    function void pop(int q, int tag, int global_core, output logic [63:0] descriptor);
      int slice;
      slice = q / QUEUES_PER_SLICE;
      descriptor = items[q].pop_front();
      used_slots[slice]--;
      tag_state[tag] = TAG_HELD;
      tag_bound[tag] = 0;
      tag_queue[tag] = q;
      tag_core[tag] = global_core;
      tag_mode[tag] = mode[q];
      tag_seq[tag] = (mode[q] == MODE_PARALLEL) ? 0 : issue_count[q];
      if (mode[q] != MODE_PARALLEL)
        issue_count[q] = (issue_count[q] + 1) % 256;
      if (mode[q] == MODE_ATOMIC) begin
        owner_valid[q] = 1;
        owner[q] = global_core;
      end
    endfunction

    // One request at its place in X1 order; returns the expected response. A
    // DEQ or GDEQ that reserves a tag is remembered under its request number.
    function response_t apply(request_t r, int request_id);
      response_t e;
      int global_core;
      int slice;
      int q;
      int t;
      logic [63:0] word;
      logic [63:0] descriptor;

      e.status = ST_OK;
      e.core = r.core;
      e.tag = '0;
      e.data = '0;
      global_core = r.port * CORES + r.core;

      case (r.opcode)
        OP_ENQ: begin
          q = r.queue;
          slice = q / QUEUES_PER_SLICE;
          if (used_slots[slice] >= SLOTS_PER_SLICE) begin
            e.status = ST_FULL;
          end else begin
            items[q].push_back(r.data);
            used_slots[slice]++;
          end
        end

        OP_DEQ, OP_GDEQ: begin
          slice = r.queue[9:8];
          t = lowest_free_tag(slice);
          if (t < 0) begin
            e.status = ST_RETRY;
          end else begin
            if (r.opcode == OP_DEQ) begin
              q = r.queue;
              if (items[q].size() == 0)
                e.status = ST_EMPTY;
              else if (mode[q] == MODE_ATOMIC && owner_valid[q] && owner[q] != global_core)
                e.status = ST_LOCKED;
            end else begin
              q = group_pick(slice, r.queue[3:0]);
              if (q < 0)
                e.status = group_locked(slice, r.queue[3:0]) ? ST_LOCKED : ST_EMPTY;
              else begin
                credit[q]--;
                last_pick[slice][r.queue[3:0]] = q % QUEUES_PER_SLICE;
              end
            end
            reserved_by[t] = request_id;
            tag_of_request[request_id] = t;
            if (e.status == ST_OK) begin
              pop(q, t, global_core, descriptor);
              e.tag = 9'(t);
              e.data = descriptor;
            end else begin
              tag_state[t] = TAG_RESERVED;
            end
          end
        end

        OP_REL: begin
          t = r.tag;
          e.tag = r.tag;
          if (tag_state[t] != TAG_HELD && tag_state[t] != TAG_RELEASING) begin
            e.status = ST_BAD_TAG;
          end else if (release_in_flight[t]) begin
            e.status = ST_RETRY;
          end else if (tag_core[t] != global_core) begin
            e.status = ST_BAD_TAG;
            release_in_flight[t] = 1;
          end else begin
            q = tag_queue[t];
            if (tag_mode[t] != MODE_PARALLEL) begin
              release_count[q] = (release_count[q] + 1) % 256;
              if (tag_mode[t] == MODE_ATOMIC && release_count[q] == issue_count[q])
                owner_valid[q] = 0;
            end
            e.data[7:0] = 8'(tag_seq[t]);
            e.data[15:8] = 8'(release_count[q]);
            release_in_flight[t] = 1;
            tag_state[t] = TAG_RELEASING;
          end
        end

        OP_CFG: begin
          q = r.queue;
          word = r.data;
          if (r.port != 0) begin
            e.status = ST_BAD_OP;
          end else if (word[17] && word[9:8] == 2'd3) begin
            e.status = ST_BAD_OP;
          end else begin
            if (word[16]) begin
              group[q] = word[3:0];
              if (q % QUEUES_PER_SLICE < WEIGHTED_QUEUES_MIN)
                weight[q] = word[7:4];
              credit[q] = weight[q];
            end
            if (word[17]) begin
              mode[q] = word[9:8];
              owner_valid[q] = 0;
              issue_count[q] = 0;
              release_count[q] = 0;
            end
          end
        end

        default: e.status = ST_BAD_OP;
      endcase
      return e;
    endfunction

    // The response of a request has been seen. Where the order of the slice's
    // requests was free, the tag that the top really took (seen.tag) replaces
    // the model's pick; returns an empty string or a fault.
    function string observe(request_t r, response_t expected, int request_id, response_t seen, bit tag_free_order);
      int model_tag;
      int t;
      if (r.opcode == OP_DEQ || r.opcode == OP_GDEQ) begin
        if (!tag_of_request.exists(request_id))
          return "";
        model_tag = tag_of_request[request_id];
        tag_of_request.delete(request_id);
        reserved_by[model_tag] = -1;
        if (expected.status != ST_OK) begin
          tag_state[model_tag] = TAG_FREE;
          return "";
        end
        t = seen.tag;
        if (seen.status != ST_OK)
          return "";
        if (t != model_tag) begin
          if (!tag_free_order)
            return $sformatf("tag %0d taken where the lowest free tag was %0d", t, model_tag);
          if (t / TAGS_PER_SLICE != model_tag / TAGS_PER_SLICE)
            return $sformatf("tag %0d is not in slice %0d", t, model_tag / TAGS_PER_SLICE);
          if (tag_state[t] == TAG_FREE) begin
            move_tag(model_tag, t);
          end else if (reserved_by[t] >= 0) begin
            swap_tags(model_tag, t);
            tag_of_request[reserved_by[model_tag]] = model_tag;
          end else begin
            return $sformatf("tag %0d handed out while it is still held", t);
          end
        end
        tag_bound[t] = 1;
        return "";
      end

      if (r.opcode == OP_REL) begin
        t = r.tag;
        if (expected.status == ST_RETRY)
          return "";
        if (expected.status == ST_BAD_TAG && !release_in_flight[t])
          return "";
        release_in_flight[t] = 0;
        if (expected.status == ST_OK)
          tag_state[t] = TAG_FREE;
        return "";
      end
      return "";
    endfunction

    function void move_tag(int from, int to);
      tag_state[to] = tag_state[from];
      tag_queue[to] = tag_queue[from];
      tag_seq[to] = tag_seq[from];
      tag_core[to] = tag_core[from];
      tag_mode[to] = tag_mode[from];
      tag_bound[to] = tag_bound[from];
      release_in_flight[to] = release_in_flight[from];
      reserved_by[to] = reserved_by[from];
      tag_state[from] = TAG_FREE;
      tag_bound[from] = 0;
      release_in_flight[from] = 0;
      reserved_by[from] = -1;
    endfunction

    function void swap_tags(int a, int b);
      int state;
      int queue;
      int seq;
      int core;
      int flow_mode;
      bit bound;
      bit in_flight;
      int request_id;
      state = tag_state[a];
      queue = tag_queue[a];
      seq = tag_seq[a];
      core = tag_core[a];
      flow_mode = tag_mode[a];
      bound = tag_bound[a];
      in_flight = release_in_flight[a];
      request_id = reserved_by[a];
      tag_state[a] = tag_state[b];
      tag_queue[a] = tag_queue[b];
      tag_seq[a] = tag_seq[b];
      tag_core[a] = tag_core[b];
      tag_mode[a] = tag_mode[b];
      tag_bound[a] = tag_bound[b];
      release_in_flight[a] = release_in_flight[b];
      reserved_by[a] = reserved_by[b];
      tag_state[b] = state;
      tag_queue[b] = queue;
      tag_seq[b] = seq;
      tag_core[b] = core;
      tag_mode[b] = flow_mode;
      tag_bound[b] = bound;
      release_in_flight[b] = in_flight;
      reserved_by[b] = request_id;
    endfunction

  endclass

endpackage
