// Group scheduler of the slice: per-queue group, weight, credit and work mirrors, and the GDEQ pick.
module slice_sched #(
    parameter WEIGHTED_QUEUES = 192
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // S0 request
    input  wire        s0_valid,
    input  wire [2:0]  s0_opcode,
    input  wire [7:0]  s0_queue,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0] s0_config,         // CFG word; bits [15:10] are not used
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        pick_found,
    output wire [7:0]  pick_queue,
    output wire        pick_locked,       // a queue of the group holds work behind an owner
    output wire        pick_unsure,       // as above, if the DEQ in S1 is refused

    // S1 operation
    input  wire        s1_active,
    input  wire [7:0]  s1_queue,
    input  wire        s1_enqueue_ok,
    input  wire        s1_pop,
    input  wire        s1_release_atomic,
    input  wire        s1_mode_write,
    input  wire [2:0]  s1_work,
    input  wire        s1_held,
    input  wire        s1_single
);

    localparam QUEUES      = 256;
    localparam OP_GDEQ     = 3'd3;
    localparam OP_CFG      = 3'd5;
    localparam MODE_ATOMIC = 2'd2;

    genvar q;
    genvar g;
    genvar part;
    genvar level;
    genvar node;

    // S0 DECODE
    wire [3:0] s0_group = s0_queue[3:0];
    wire       s0_gdeq  = s0_valid & (s0_opcode == OP_GDEQ);
    wire       s0_cfg   = s0_valid & (s0_opcode == OP_CFG);

    wire       config_refused = s0_config[17] & (s0_config[9:8] == 2'd3);
    wire       group_write    = s0_cfg & s0_config[16] & ~config_refused;
    wire       mode_write     = s0_cfg & s0_config[17] & ~config_refused;
    wire [3:0] new_group      = s0_config[3:0];
    wire [3:0] new_weight     = s0_config[7:4];
    wire       new_atomic     = s0_config[9:8] == MODE_ATOMIC;

    // Reset loads the reset values through the write path of the per-queue registers,
    // which saves a reset gate on each bit.
    wire [3:0] group_in  = rst_n ? new_group : 4'd0;
    wire [3:0] weight_in = rst_n ? new_weight : 4'd1;
    wire       atomic_in = rst_n & new_atomic;
    wire [2:0] work_in   = rst_n ? s1_work : 3'd0;
    wire       held_in   = rst_n & s1_held;
    wire       single_in = rst_n & s1_single;

    wire any_eligible;
    wire any_credited;
    wire picked = s0_gdeq & pick_found;
    wire reload = s0_gdeq & any_eligible & ~any_credited;

    reg       pick_pending;     // the last cycle's pick still owes its credit
    reg [7:0] pending_queue;

    // CLOCK GATES
    // Configuration registers are gated per block of 16 queues, credits and picks as a whole.
    wire [15:0] config_clk;
    wire        credit_clk;
    wire        pick_clk;

    generate
        for (part = 0; part < 16; part = part + 1) begin : config_gate
            wqs_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | (s0_cfg & (s0_queue[7:4] == part))),
                .test_enable (scan_en),
                .gated_clk   (config_clk[part])
            );
        end
    endgenerate

    wqs_clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (~rst_n | s0_gdeq | s0_cfg | pick_pending),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    wqs_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (~rst_n | s0_gdeq),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    // PENDING CREDIT TAKE
    // The picked queue gives up its credit one cycle after the pick, so that the search does not
    // drive every credit register. Until then the next pick sees the credit less the pending take.
    always @(posedge credit_clk) begin
        if (!rst_n) begin
            pick_pending <= 1'b0;
        end else begin
            pick_pending <= picked;
        end
    end

    always @(posedge pick_clk) begin
        if (!rst_n) begin
            pending_queue <= 8'd0;
        end else begin
            pending_queue <= pick_queue;
        end
    end

    // QUEUE DECODERS
    wire [QUEUES-1:0] s0_select;
    wire [QUEUES-1:0] s1_select;
    wire [QUEUES-1:0] pending_select;

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : decode
            assign s0_select[q]      = s0_queue == q;
            assign s1_select[q]      = s1_active & (s1_queue == q);
            assign pending_select[q] = pick_pending & (pending_queue == q);
        end
    endgenerate

    // LAST PICK PER GROUP
    wire [127:0] last_picks;

    generate
        for (g = 0; g < 16; g = g + 1) begin : group_last
            reg [7:0] last;

            always @(posedge pick_clk) begin
                if (!rst_n) begin
                    last <= 8'd0;
                end else if (picked & (s0_group == g)) begin
                    last <= pick_queue;
                end
            end

            assign last_picks[8*g +: 8] = last;
        end
    endgenerate

    wire [7:0] last_pick = last_picks[8*s0_group +: 8];

    // QUEUES AT OR AFTER THE LAST PICK
    wire [15:0]       high_above;
    wire [15:0]       high_equal;
    wire [15:0]       low_from;
    wire [QUEUES-1:0] after;

    /* verilator lint_off UNSIGNED */
    generate
        for (part = 0; part < 16; part = part + 1) begin : after_part
            assign high_above[part] = part > last_pick[7:4];
            assign high_equal[part] = part == last_pick[7:4];
            assign low_from[part]   = part >= last_pick[3:0];
        end
    endgenerate
    /* verilator lint_on UNSIGNED */

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : after_queue
            assign after[q] = high_above[q / 16] | (high_equal[q / 16] & low_from[q % 16]);
        end
    endgenerate

    // PER-QUEUE REGISTERS AND ELIGIBILITY
    wire [QUEUES-1:0] eligible;
    wire [QUEUES-1:0] credited;
    wire [QUEUES-1:0] locked;
    wire [QUEUES-1:0] unsure;

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : queue
            reg  [3:0] group;
            reg        atomic;
            reg  [2:0] work;     // true count saturated at 7
            reg        held;     // ATOMIC with an owner
            reg        single;   // the owner holds one item
            wire       weight_nonzero;
            wire       credit_nonzero;

            // configuration
            wire config_load = ~rst_n | (group_write & s0_select[q]);
            wire mode_load   = ~rst_n | (mode_write & s0_select[q]);

            always @(posedge config_clk[q / 16]) begin
                if (config_load) begin
                    group <= group_in;
                end
                if (mode_load) begin
                    atomic <= atomic_in;
                end
            end

            // mirrors written from S1
            always @(posedge clk) begin
                if (~rst_n | s1_select[q]) begin
                    work   <= work_in;
                    held   <= held_in;
                    single <= single_in;
                end
            end

            wire in_group = group == s0_group;

            // weight and credit
            // A pick reloads its group at once if no eligible queue had credit, and takes the
            // credit of the picked queue at the next edge.
            if (q < WEIGHTED_QUEUES) begin : weighted
                reg  [3:0] weight;
                reg  [3:0] credit;

                always @(posedge config_clk[q / 16]) begin
                    if (config_load) begin
                        weight <= weight_in;
                    end
                end

                wire [3:0] credit_now  = credit - {3'd0, pending_select[q]};
                wire [3:0] credit_next = (reload & in_group) ? weight : credit_now;

                always @(posedge credit_clk) begin
                    credit <= config_load ? weight_in : credit_next;
                end

                assign weight_nonzero = |weight;
                assign credit_nonzero = |credit_now;
            end else begin : fixed
                reg credit;

                wire credit_now  = credit & ~pending_select[q];
                wire credit_next = (reload & in_group) | credit_now;

                always @(posedge credit_clk) begin
                    credit <= config_load | credit_next;
                end

                assign weight_nonzero = 1'b1;
                assign credit_nonzero = credit_now;
            end

            // fold in the operation in S1
            // An ENQ ahead adds work only when it got a slot. A DEQ ahead is taken to pop, which
            // fails only for another core on a held flow. That matters only for the last item,
            // and S1 then answers from the status of that DEQ (unsure).
            wire here      = s1_select[q];
            wire has_work  = |work;
            wire work_two  = work[2] | work[1];
            wire work_next = (has_work & ~(here & s1_pop & ~work_two)) | (here & s1_enqueue_ok);
            wire held_next = (held & ~(here & (s1_mode_write | (s1_release_atomic & single))))
                           | (here & s1_pop & atomic);

            assign eligible[q] = in_group & work_next & ~held_next & weight_nonzero;
            assign credited[q] = eligible[q] & credit_nonzero;
            assign locked[q]   = in_group & work_next & held_next;
            assign unsure[q]   = in_group & here & s1_pop & held & has_work & ~work_two;
        end
    endgenerate

    assign pick_locked = |locked;
    assign pick_unsure = |unsure;

    // PICK
    // Queues with credit win. Without any, the group reloads and every eligible queue competes.
    // The lower half of the search holds the queues at or after the last pick, so the first
    // set bit is the round-robin winner with wrap.
    assign any_eligible = |eligible;
    assign any_credited = |credited;

    wire [QUEUES-1:0]   candidates = any_credited ? credited : eligible;
    wire [2*QUEUES-1:0] search     = {candidates, candidates & after};

    generate
        for (level = 1; level <= 9; level = level + 1) begin : tree
            wire [(512 >> level) - 1:0]         found;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [(512 >> level) * level - 1:0] index;
            /* verilator lint_on UNUSEDSIGNAL */

            for (node = 0; node < (512 >> level); node = node + 1) begin : pair
                if (level == 1) begin : leaf
                    assign found[node] = search[2*node] | search[2*node + 1];
                    assign index[node] = ~search[2*node];
                end else begin : inner
                    wire low_found = tree[level - 1].found[2*node];

                    assign found[node] = low_found | tree[level - 1].found[2*node + 1];
                    assign index[node*level +: level] = low_found
                        ? {1'b0, tree[level - 1].index[2*node*(level - 1) +: level - 1]}
                        : {1'b1, tree[level - 1].index[(2*node + 1)*(level - 1) +: level - 1]};
                end
            end
        end
    endgenerate

    // Bit 8 of the index only tells whether the pick wrapped.
    assign pick_found = tree[9].found[0];
    assign pick_queue = tree[9].index[7:0];

endmodule
