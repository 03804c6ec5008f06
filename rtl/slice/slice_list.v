// Descriptor slots of the slice: next pointers, free list and descriptor bank access.
module slice_list (
    input  wire         clk,
    input  wire         rst_n,

    // initialization
    input  wire         init_write,
    input  wire [6:0]   init_address,
    input  wire [127:0] init_next_data,

    // S1 operation
    input  wire         s1_enqueue,
    input  wire         s1_pop,
    input  wire         s1_pop_ok,
    input  wire         s1_queue_empty,
    input  wire [9:0]   s1_head,
    input  wire         s1_head_from_list,   // head is the new head of the DEQ in S2
    input  wire [9:0]   s1_tail,
    input  wire         s1_link_hazard,      // S2 links the slot that S1 pops
    input  wire [63:0]  s1_descriptor,
    output wire         s1_enqueue_ok,
    output wire [9:0]   s1_slot,

    // S2 operation
    input  wire         s2_enqueue_ok,
    input  wire         s2_pop_ok,
    output wire [9:0]   s2_next_slot,
    output wire [63:0]  s2_descriptor,

    // descriptor banks
    output wire [3:0]   bank_enable,
    output wire         bank_write_enable,
    output wire [7:0]   bank_address,
    output wire [63:0]  bank_write_data,
    input  wire [255:0] bank_read_data,

    // next-pointer macros
    output wire [1:0]   next_read_enable,
    output wire [6:0]   next_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] next_read_data,      // 10 of the 16 bits of each lane are used
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]   next_write_enable,
    output wire [6:0]   next_write_address,
    output wire [127:0] next_write_data,
    output wire [63:0]  next_write_mask
);

    // FREE LIST REGISTERS
    reg  [9:0]  free_head;
    reg  [9:0]  free_tail;
    reg  [10:0] free_count;
    reg         s1_free_empty;      // free list empty once S2 completes
    reg         s1_free_single;     // free list holds one slot once S2 completes

    // S2 AND S3 REGISTERS
    reg  [9:0]  s2_slot;            // slot taken by the ENQ or freed by the DEQ
    reg  [7:0]  s2_lane;            // one-hot macro and lane of the slot's next pointer
    reg         s2_free_empty;      // free list empty before this operation
    reg         s2_free_single;     // free list held one slot before this operation
    reg         s2_next_write;
    reg  [9:0]  s2_next_address;
    reg         s2_forward;         // next-pointer read hit the word written at the same edge
    reg  [9:0]  s3_slot;

    // FREE SLOT FLAGS
    // The flags of the operation in S1 are registered from the count after the operation ahead,
    // because the GDEQ pick folds in an ENQ in S1 and must start from a register. This relies on
    // the ENQ and pop results of S2 being those of S1 one cycle earlier.
    wire free_one   = free_count == 11'd1;
    wire free_two   = free_count == 11'd2;
    wire free_three = free_count == 11'd3;
    wire s2_neither = ~s2_enqueue_ok & ~s2_pop_ok;
    wire s1_neither = ~s1_enqueue_ok & ~s1_pop_ok;
    wire two_left   = (free_two & s2_neither) | (free_three & s2_enqueue_ok) | (free_one & s2_pop_ok);

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_free_empty  <= 1'b0;
            s1_free_single <= 1'b0;
        end else begin
            s1_free_empty  <= (s1_free_empty & ~s1_pop_ok) | (s1_free_single & s1_enqueue_ok);
            s1_free_single <= (s1_free_single & s1_neither) | (two_left & s1_enqueue_ok) | (s1_free_empty & s1_pop_ok);
        end
    end

    assign s1_enqueue_ok = s1_enqueue & ~s1_free_empty;

    // NEXT-POINTER LANE IN S2
    // The lane select is decoded in S1 and registered one-hot, so only an AND-OR stands between
    // the macro outputs and the slot select of the next operation.
    wire [9:0] next_lane = ({10{s2_lane[0]}} & next_read_data[9:0])
                         | ({10{s2_lane[1]}} & next_read_data[25:16])
                         | ({10{s2_lane[2]}} & next_read_data[41:32])
                         | ({10{s2_lane[3]}} & next_read_data[57:48])
                         | ({10{s2_lane[4]}} & next_read_data[73:64])
                         | ({10{s2_lane[5]}} & next_read_data[89:80])
                         | ({10{s2_lane[6]}} & next_read_data[105:96])
                         | ({10{s2_lane[7]}} & next_read_data[121:112]);

    assign s2_next_slot = s2_forward ? s3_slot : next_lane;

    // S1 SLOT SELECT
    // This is the critical loop: the next-pointer output of S2 reaches the macro addresses of S1.
    // The selects are one-hot and come from registers only.
    wire from_lane      = s1_enqueue ? s2_enqueue_ok : s1_head_from_list;
    wire from_freed     = s1_enqueue & s2_pop_ok & s2_free_empty;
    wire from_free_head = s1_enqueue & ~s2_enqueue_ok & ~(s2_pop_ok & s2_free_empty);
    wire from_head      = ~s1_enqueue & ~s1_head_from_list;

    assign s1_slot = ({10{from_lane}} & s2_next_slot)
                   | ({10{from_freed}} & s2_slot)
                   | ({10{from_free_head}} & free_head)
                   | ({10{from_head}} & s1_head);

    wire [9:0] s1_free_tail = s2_pop_ok ? s2_slot : free_tail;

    // DESCRIPTOR BANKS AND NEXT-POINTER READ IN S1
    wire s1_access = s1_enqueue_ok | s1_pop;

    assign bank_enable[0]    = s1_access & (s1_slot[9:8] == 2'd0);
    assign bank_enable[1]    = s1_access & (s1_slot[9:8] == 2'd1);
    assign bank_enable[2]    = s1_access & (s1_slot[9:8] == 2'd2);
    assign bank_enable[3]    = s1_access & (s1_slot[9:8] == 2'd3);
    assign bank_write_enable = s1_enqueue;
    assign bank_address      = s1_slot[7:0];
    assign bank_write_data   = s1_descriptor;

    assign next_read_enable[0] = s1_access & ~s1_slot[9];
    assign next_read_enable[1] = s1_access & s1_slot[9];
    assign next_read_address   = s1_slot[8:2];

    // S2 REGISTERS
    // A next-pointer read in S1 meets the write of S2 at the same edge in two cases: a DEQ of the
    // slot that an ENQ has just linked behind (its queue held one item), and an ENQ reading the
    // free head while a DEQ links behind a one-slot free list. Both are known from registered
    // flags, so S2 takes the written slot instead of the macro lane without an address compare.
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_slot         <= 10'd0;
            s2_lane         <= 8'd0;
            s2_free_empty   <= 1'b0;
            s2_free_single  <= 1'b0;
            s2_next_write   <= 1'b0;
            s2_next_address <= 10'd0;
            s2_forward      <= 1'b0;
        end else begin
            s2_slot         <= s1_slot;
            s2_lane         <= 8'd1 << {s1_slot[9], s1_slot[1:0]};
            s2_free_empty   <= s1_free_empty;
            s2_free_single  <= s1_free_single;
            s2_next_write   <= (s1_enqueue_ok & ~s1_queue_empty) | (s1_pop_ok & ~s1_free_empty);
            s2_next_address <= s1_enqueue ? s1_tail : s1_free_tail;
            s2_forward      <= s1_link_hazard | (s1_enqueue & s2_pop_ok & s2_free_single);
        end
    end

    // DESCRIPTOR READ IN S2
    reg [63:0] descriptor;

    always @(*) begin
        case (s2_slot[9:8])
            2'd0:    descriptor = bank_read_data[63:0];
            2'd1:    descriptor = bank_read_data[127:64];
            2'd2:    descriptor = bank_read_data[191:128];
            default: descriptor = bank_read_data[255:192];
        endcase
    end

    assign s2_descriptor = descriptor;

    // NEXT-POINTER WRITE IN S2
    // An ENQ links its slot behind the old tail of the queue, and a DEQ links the freed slot
    // behind the free tail. Both write the slot number into one 16-bit lane.
    reg [63:0] lane_mask;

    always @(*) begin
        case (s2_next_address[1:0])
            2'd0:    lane_mask = 64'h0000_0000_0000_FFFF;
            2'd1:    lane_mask = 64'h0000_0000_FFFF_0000;
            2'd2:    lane_mask = 64'h0000_FFFF_0000_0000;
            default: lane_mask = 64'hFFFF_0000_0000_0000;
        endcase
    end

    wire [63:0] link_word = {4{6'd0, s2_slot}};

    assign next_write_enable[0] = init_write | (s2_next_write & ~s2_next_address[9]);
    assign next_write_enable[1] = init_write | (s2_next_write & s2_next_address[9]);
    assign next_write_address   = init_write ? init_address : s2_next_address[8:2];
    assign next_write_data      = init_write ? init_next_data : {link_word, link_word};
    assign next_write_mask      = init_write ? {64{1'b1}} : lane_mask;

    // FREE LIST UPDATE AT THE END OF S2
    always @(posedge clk) begin
        if (!rst_n) begin
            free_head  <= 10'd0;
            free_tail  <= 10'd1023;
            free_count <= 11'd1024;
        end else if (s2_enqueue_ok) begin
            free_head  <= s2_next_slot;
            free_count <= free_count - 11'd1;
        end else if (s2_pop_ok) begin
            if (s2_free_empty) begin
                free_head <= s2_slot;
            end
            free_tail  <= s2_slot;
            free_count <= free_count + 11'd1;
        end
    end

    // S3 REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            s3_slot <= 10'd0;
        end else begin
            s3_slot <= s2_slot;
        end
    end

endmodule
