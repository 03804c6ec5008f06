// Flow state of the slice: mode, atomic owner, and the issue and release counts of each queue.
module slice_flow (
    input  wire        clk,
    input  wire        rst_n,

    // initialization
    input  wire        init_write,
    input  wire [6:0]  init_address,

    // S1 operation
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] flow_read_data,     // bits [31:25] and [63:57] are spare
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s1_half,
    input  wire        s1_same_s2,
    input  wire        s1_same_s3,
    input  wire        s1_pop_ok,
    input  wire        s1_release,
    input  wire        s1_core_match,      // releasing core is the core that dequeued the item
    input  wire [7:0]  s1_release_sequence,
    input  wire [1:0]  s1_release_mode,    // mode of the item at dequeue
    input  wire        s1_mode_write,
    input  wire [1:0]  s1_new_mode,
    input  wire [5:0]  s1_requester,
    output wire        s1_locked,
    output wire [7:0]  s1_sequence,
    output wire [2:0]  s1_release_status,
    output wire        s1_held,
    output wire        s1_single,

    // S2 operation
    input  wire [7:0]  s2_queue,
    output wire [1:0]  s2_mode,
    output wire [7:0]  s2_release,

    // flow-state write
    output wire        flow_write_enable,
    output wire [6:0]  flow_write_address,
    output wire [63:0] flow_write_data,
    output wire [63:0] flow_write_mask
);

    localparam MODE_ORDERED   = 2'd1;
    localparam MODE_ATOMIC    = 2'd2;
    localparam STATUS_OK      = 3'd0;
    localparam STATUS_BAD_TAG = 3'd5;

    // Flow half word: release [24:17], issue [16:9], owner [8:3], owner valid [2], mode [1:0].
    reg  [24:0] s2_flow;
    reg         s2_write;
    reg  [24:0] s3_flow;

    // FORWARDING
    wire [24:0] macro_flow = s1_half ? flow_read_data[56:32] : flow_read_data[24:0];
    wire [24:0] flow       = s1_same_s2 ? s2_flow : (s1_same_s3 ? s3_flow : macro_flow);

    wire [1:0] mode        = flow[1:0];
    wire       owner_valid = flow[2];
    wire [5:0] owner       = flow[8:3];
    wire [7:0] issue       = flow[16:9];
    wire [7:0] released    = flow[24:17];

    wire sequenced = (mode == MODE_ORDERED) | (mode == MODE_ATOMIC);
    wire atomic    = mode == MODE_ATOMIC;

    // DEQ AND GDEQ
    assign s1_locked = atomic & owner_valid & (owner != s1_requester);

    wire take = s1_pop_ok & sequenced;
    wire own  = s1_pop_ok & atomic;

    wire [7:0] issue_next = issue + {7'd0, take};

    // REL
    wire release_ok        = s1_release & s1_core_match;
    wire release_sequenced = (s1_release_mode == MODE_ORDERED) | (s1_release_mode == MODE_ATOMIC);
    wire advance           = release_ok & release_sequenced;

    wire [7:0] release_next = released + {7'd0, advance};

    // The owner keeps the flow until it has released every item it took.
    wire release_owner = advance & (s1_release_mode == MODE_ATOMIC) & (release_next == issue);

    assign s1_release_status = release_ok ? STATUS_OK : STATUS_BAD_TAG;

    // NEW FLOW WORD
    wire       owner_valid_next = own | (owner_valid & ~release_owner);
    wire [5:0] owner_next       = own ? s1_requester : owner;

    wire [24:0] flow_next = s1_mode_write ? {23'd0, s1_new_mode}
                                          : {release_next, issue_next, owner_next, owner_valid_next, mode};

    assign s1_held   = (flow_next[1:0] == MODE_ATOMIC) & flow_next[2];
    assign s1_single = flow_next[16:9] == flow_next[24:17] + 8'd1;

    // A PARALLEL flow never advances its issue count, so its items are stamped 0.
    assign s1_sequence = s1_pop_ok ? issue : (s1_release ? s1_release_sequence : 8'd0);

    // S2 AND S3 REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_flow  <= 25'd0;
            s2_write <= 1'b0;
            s3_flow  <= 25'd0;
        end else begin
            s2_flow  <= flow_next;
            s2_write <= take | advance | s1_mode_write;
            s3_flow  <= s2_flow;
        end
    end

    assign s2_mode    = s2_flow[1:0];
    assign s2_release = s2_flow[24:17];

    // FLOW-STATE WRITE IN S2
    wire [31:0] half_word = {7'd0, s2_flow};

    assign flow_write_enable  = init_write | s2_write;
    assign flow_write_address = init_write ? init_address : s2_queue[7:1];
    assign flow_write_data    = init_write ? 64'd0 : {half_word, half_word};
    assign flow_write_mask    = init_write ? {64{1'b1}} : (s2_queue[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

endmodule
