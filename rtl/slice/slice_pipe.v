// Slice pipeline S0 to S3 with the queue-state read-modify-write, forwarding and status decision.
module slice_pipe (
    input  wire         clk,
    input  wire         rst_n,

    // link
    input  wire         link_req_valid,
    input  wire [87:0]  link_req_data,
    output wire         link_rsp_valid,
    output wire [100:0] link_rsp_data,
    input  wire         link_ready,

    // initialization
    input  wire         init_write,
    input  wire [6:0]   init_address,

    // queue-state and flow-state read
    output wire         state_read_enable,
    output wire [6:0]   state_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  queue_read_data,     // bits 31 and 63 are spare
    /* verilator lint_on UNUSEDSIGNAL */

    // queue-state write
    output wire         queue_write_enable,
    output wire [6:0]   queue_write_address,
    output wire [63:0]  queue_write_data,
    output wire [63:0]  queue_write_mask,

    // S0 request to the scheduler
    output wire         s0_valid,
    output wire [2:0]   s0_opcode,
    output wire [7:0]   s0_queue,
    output wire [17:0]  s0_config,
    input  wire         pick_found,
    input  wire [7:0]   pick_queue,
    input  wire         pick_locked,
    input  wire         pick_unsure,

    // S1 operation
    output reg          s1_active,
    output reg  [7:0]   s1_queue,
    output reg          s1_enqueue,
    output reg          s1_pop,
    output wire         s1_pop_ok,
    output reg          s1_release,
    output reg          s1_release_atomic,
    output reg          s1_mode_write,
    output wire [2:0]   s1_work,
    output reg          s1_same_s2,
    output reg          s1_same_s3,
    output reg          s1_core_match,
    output wire [5:0]   s1_requester,
    output wire [63:0]  s1_payload,

    // S1 queue word to the list
    output wire         s1_queue_empty,
    output wire [9:0]   s1_head,
    output wire         s1_head_from_list,
    output wire [9:0]   s1_tail,
    output wire         s1_link_hazard,
    input  wire         s1_enqueue_ok,
    input  wire [9:0]   s1_slot,

    // S1 results of the flow unit
    input  wire         s1_locked,
    input  wire [7:0]   s1_sequence,
    input  wire [2:0]   s1_release_status,

    // S2 operation
    output reg  [7:0]   s2_queue,
    output wire         s2_enqueue_ok,
    output wire         s2_pop_ok,
    input  wire [9:0]   s2_next_slot,
    input  wire [63:0]  s2_descriptor,
    input  wire [1:0]   s2_mode,
    input  wire [7:0]   s2_release
);

    localparam OP_ENQ        = 3'd1;
    localparam OP_DEQ        = 3'd2;
    localparam OP_GDEQ       = 3'd3;
    localparam OP_REL        = 3'd4;
    localparam OP_CFG        = 3'd5;
    localparam STATUS_OK     = 3'd0;
    localparam STATUS_EMPTY  = 3'd1;
    localparam STATUS_FULL   = 3'd2;
    localparam STATUS_LOCKED = 3'd3;
    localparam STATUS_BAD_OP = 3'd6;
    localparam MODE_ATOMIC   = 2'd2;

    // S0 LINK REGISTER
    reg         s0_valid_reg;
    reg  [87:0] s0_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid_reg <= 1'b0;
            s0_request   <= 88'd0;
        end else begin
            s0_valid_reg <= link_req_valid & link_ready;
            s0_request   <= link_req_data;
        end
    end

    wire [2:0]  s0_port    = s0_request[5:3];
    wire [2:0]  s0_core    = s0_request[8:6];
    wire [6:0]  s0_tag     = s0_request[23:17];
    wire [63:0] s0_payload = s0_request[87:24];

    assign s0_valid  = s0_valid_reg;
    assign s0_opcode = s0_request[2:0];
    assign s0_queue  = s0_request[16:9];
    assign s0_config = s0_payload[17:0];

    // S0 QUEUE SELECT AND STATE READ
    // A GDEQ reads the queue picked by the scheduler. Without a pick it writes nothing and
    // keeps its request queue for the response.
    wire       s0_gdeq       = s0_opcode == OP_GDEQ;
    wire       s0_dequeue    = (s0_opcode == OP_DEQ) | s0_gdeq;
    wire [7:0] s0_read_queue = s0_gdeq ? pick_queue : s0_queue;
    wire       s0_active     = s0_valid & ~(s0_gdeq & ~pick_found);

    assign state_read_enable  = s0_valid;
    assign state_read_address = s0_read_queue[7:1];

    // S1 REGISTERS
    reg         s1_valid;
    reg  [2:0]  s1_opcode;
    reg  [2:0]  s1_port;
    reg  [2:0]  s1_core;
    reg  [6:0]  s1_tag;
    reg  [63:0] s1_data;
    reg         s1_group_locked;
    reg         s1_group_unsure;

    // S2 REGISTERS
    reg         s2_valid;
    reg         s2_active;
    reg  [2:0]  s2_opcode;
    reg  [2:0]  s2_port;
    reg  [2:0]  s2_core;
    reg  [6:0]  s2_tag;
    reg  [2:0]  s2_status;
    reg  [7:0]  s2_sequence;
    reg  [9:0]  s2_head;       // new head, except after a DEQ
    reg  [9:0]  s2_tail;
    reg  [10:0] s2_count;
    reg         s2_link_one;   // ENQ linked behind the only item of its queue

    // S3 REGISTERS
    reg         s3_valid;
    reg  [2:0]  s3_status;
    reg  [2:0]  s3_port;
    reg  [2:0]  s3_core;
    reg  [6:0]  s3_tag;
    reg  [2:0]  s3_opcode;
    reg  [7:0]  s3_queue;
    reg  [7:0]  s3_sequence;
    reg  [1:0]  s3_mode;
    reg  [63:0] s3_data;
    reg  [9:0]  s3_head;
    reg  [9:0]  s3_tail;
    reg  [10:0] s3_count;

    // SAME-QUEUE COMPARES
    // Made here against the operations in S1 and S2, so that S1 only selects.
    wire s0_same_s1 = s1_active & (s0_read_queue == s1_queue);
    wire s0_same_s2 = s2_active & (s0_read_queue == s2_queue);

    // OPERATION FLAGS
    // Decoded here and registered, because the scheduler folds the S1 operation into its pick.
    wire s0_core_match     = {s0_port, s0_core} == s0_payload[13:8];
    wire s0_config_refused = s0_payload[17] & (s0_payload[9:8] == 2'd3);
    wire s0_release_atomic = (s0_opcode == OP_REL) & s0_core_match & (s0_payload[15:14] == MODE_ATOMIC);
    wire s0_mode_write     = (s0_opcode == OP_CFG) & s0_payload[17] & ~s0_config_refused;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid          <= 1'b0;
            s1_active         <= 1'b0;
            s1_opcode         <= 3'd0;
            s1_port           <= 3'd0;
            s1_core           <= 3'd0;
            s1_tag            <= 7'd0;
            s1_queue          <= 8'd0;
            s1_data           <= 64'd0;
            s1_same_s2        <= 1'b0;
            s1_same_s3        <= 1'b0;
            s1_core_match     <= 1'b0;
            s1_enqueue        <= 1'b0;
            s1_pop            <= 1'b0;
            s1_release        <= 1'b0;
            s1_release_atomic <= 1'b0;
            s1_mode_write     <= 1'b0;
            s1_group_locked   <= 1'b0;
            s1_group_unsure   <= 1'b0;
        end else begin
            s1_valid          <= s0_valid;
            s1_active         <= s0_active;
            s1_opcode         <= s0_opcode;
            s1_port           <= s0_port;
            s1_core           <= s0_core;
            s1_tag            <= s0_tag;
            s1_queue          <= s0_active ? s0_read_queue : s0_queue;
            s1_data           <= s0_payload;
            s1_same_s2        <= s0_same_s1;
            s1_same_s3        <= s0_same_s2;
            s1_core_match     <= s0_core_match;
            s1_enqueue        <= s0_valid & (s0_opcode == OP_ENQ);
            s1_pop            <= s0_active & s0_dequeue;
            s1_release        <= s0_valid & (s0_opcode == OP_REL);
            s1_release_atomic <= s0_valid & s0_release_atomic;
            s1_mode_write     <= s0_valid & s0_mode_write;
            s1_group_locked   <= pick_locked;
            s1_group_unsure   <= pick_unsure;
        end
    end

    // S1 FIELDS
    assign s1_requester = {s1_port, s1_core};
    assign s1_payload   = s1_data;

    wire config_refused = s1_data[17] & (s1_data[9:8] == 2'd3);

    // S1 QUEUE WORD WITH FORWARDING
    // Queue half word: count [30:20], tail [19:10], head [9:0].
    // A younger read of a word that S2 writes, or that was written at the edge of the read,
    // takes the newer value from S2 or S3.
    wire [30:0] macro_half = s1_queue[0] ? queue_read_data[62:32] : queue_read_data[30:0];

    assign s1_head           = s1_same_s2 ? s2_head : (s1_same_s3 ? s3_head : macro_half[9:0]);
    assign s1_tail           = s1_same_s2 ? s2_tail : (s1_same_s3 ? s3_tail : macro_half[19:10]);
    assign s1_head_from_list = s1_same_s2 & s2_pop_ok;

    wire [10:0] count = s1_same_s2 ? s2_count : (s1_same_s3 ? s3_count : macro_half[30:20]);
    wire [9:0]  head  = s1_head_from_list ? s2_next_slot : s1_head;

    assign s1_queue_empty = count == 11'd0;
    assign s1_pop_ok      = s1_pop & ~s1_queue_empty & ~s1_locked;
    assign s1_link_hazard = s1_pop & s1_same_s2 & s2_link_one;

    // Adds 1 for an ENQ and all ones (minus 1) for a DEQ.
    wire [10:0] count_next = count + {{10{s1_pop_ok}}, s1_pop_ok | s1_enqueue_ok};

    assign s1_work = (|count_next[10:3]) ? 3'd7 : count_next[2:0];

    // S1 STATUS
    reg [2:0] status;

    always @(*) begin
        case (s1_opcode)
            OP_ENQ: begin
                status = s1_enqueue_ok ? STATUS_OK : STATUS_FULL;
            end
            OP_DEQ, OP_GDEQ: begin
                if (s1_active) begin
                    status = s1_queue_empty ? STATUS_EMPTY : (s1_locked ? STATUS_LOCKED : STATUS_OK);
                end else if (s1_group_locked | (s1_group_unsure & (s2_status == STATUS_LOCKED))) begin
                    // Held work remains, or the DEQ just ahead was refused the last item of a held flow.
                    status = STATUS_LOCKED;
                end else begin
                    status = STATUS_EMPTY;
                end
            end
            OP_REL: begin
                status = s1_release_status;
            end
            OP_CFG: begin
                status = config_refused ? STATUS_BAD_OP : STATUS_OK;
            end
            default: begin
                status = STATUS_BAD_OP;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid    <= 1'b0;
            s2_active   <= 1'b0;
            s2_opcode   <= 3'd0;
            s2_port     <= 3'd0;
            s2_core     <= 3'd0;
            s2_tag      <= 7'd0;
            s2_queue    <= 8'd0;
            s2_status   <= 3'd0;
            s2_sequence <= 8'd0;
            s2_head     <= 10'd0;
            s2_tail     <= 10'd0;
            s2_count    <= 11'd0;
            s2_link_one <= 1'b0;
        end else begin
            s2_valid    <= s1_valid;
            s2_active   <= s1_active;
            s2_opcode   <= s1_opcode;
            s2_port     <= s1_port;
            s2_core     <= s1_core;
            s2_tag      <= s1_tag;
            s2_queue    <= s1_queue;
            s2_status   <= status;
            s2_sequence <= s1_sequence;
            s2_head     <= (s1_enqueue_ok & s1_queue_empty) ? s1_slot : head;
            s2_tail     <= s1_enqueue_ok ? s1_slot : s1_tail;
            s2_count    <= count_next;
            s2_link_one <= s1_enqueue_ok & (count == 11'd1);
        end
    end

    // S2 DECODE
    wire s2_ok = s2_valid & (s2_status == STATUS_OK);

    assign s2_enqueue_ok = s2_ok & (s2_opcode == OP_ENQ);
    assign s2_pop_ok     = s2_ok & ((s2_opcode == OP_DEQ) | (s2_opcode == OP_GDEQ));

    wire s2_release_ok = s2_ok & (s2_opcode == OP_REL);

    // The new head of a DEQ is the next pointer of the slot it popped.
    wire [9:0] s2_head_now = s2_pop_ok ? s2_next_slot : s2_head;

    // QUEUE-STATE WRITE IN S2
    wire [31:0] half_word = {1'b0, s2_count, s2_tail, s2_head_now};

    assign queue_write_enable  = init_write | s2_enqueue_ok | s2_pop_ok;
    assign queue_write_address = init_write ? init_address : s2_queue[7:1];
    assign queue_write_data    = init_write ? 64'd0 : {half_word, half_word};
    assign queue_write_mask    = init_write ? {64{1'b1}} : (s2_queue[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

    // RESPONSE DATA
    wire [63:0] s2_data = s2_pop_ok ? s2_descriptor
                        : (s2_release_ok ? {48'd0, s2_release, s2_sequence} : 64'd0);

    // S3 LINK RESPONSE REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid    <= 1'b0;
            s3_status   <= 3'd0;
            s3_port     <= 3'd0;
            s3_core     <= 3'd0;
            s3_tag      <= 7'd0;
            s3_opcode   <= 3'd0;
            s3_queue    <= 8'd0;
            s3_sequence <= 8'd0;
            s3_mode     <= 2'd0;
            s3_data     <= 64'd0;
            s3_head     <= 10'd0;
            s3_tail     <= 10'd0;
            s3_count    <= 11'd0;
        end else begin
            s3_valid    <= s2_valid;
            s3_status   <= s2_status;
            s3_port     <= s2_port;
            s3_core     <= s2_core;
            s3_tag      <= s2_tag;
            s3_opcode   <= s2_opcode;
            s3_queue    <= s2_queue;
            s3_sequence <= s2_sequence;
            s3_mode     <= s2_pop_ok ? s2_mode : 2'd0;
            s3_data     <= s2_data;
            s3_head     <= s2_head_now;
            s3_tail     <= s2_tail;
            s3_count    <= s2_count;
        end
    end

    assign link_rsp_valid = s3_valid;
    assign link_rsp_data  = {s3_data, s3_mode, s3_sequence, s3_queue, s3_opcode, s3_tag, s3_core, s3_port, s3_status};

endmodule
