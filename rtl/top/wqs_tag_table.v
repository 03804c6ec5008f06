// Tag maps of one slice and the ports of its in-flight macro.
module wqs_tag_table (
    input  wire        clk,
    input  wire        reset_n,
    output wire        tag_available,
    output reg  [6:0]  tag_lowest,
    input  wire [6:0]  lookup_tag,
    input  wire        lookup_read,
    output wire        tag_valid,
    output wire        tag_releasing,
    input  wire        x1_send,
    input  wire [2:0]  x1_opcode,
    input  wire [6:0]  x1_tag,
    input  wire        response_pop,
    input  wire [2:0]  response_status,
    input  wire [2:0]  response_opcode,
    input  wire [6:0]  response_tag,
    input  wire [2:0]  response_port,
    input  wire [2:0]  response_core,
    input  wire [7:0]  response_queue,
    input  wire [7:0]  response_seq,
    input  wire [1:0]  response_mode,
    output wire        inflight_read_enable,
    output wire [5:0]  inflight_read_address,
    output wire        inflight_write_enable,
    output wire [5:0]  inflight_write_address,
    output wire [63:0] inflight_write_data,
    output wire [63:0] inflight_write_mask
);

    localparam OPCODE_DEQ = 3'd2;
    localparam OPCODE_GDEQ = 3'd3;
    localparam OPCODE_REL = 3'd4;
    localparam STATUS_OK = 3'd0;

    // A tag is free when neither bit is set, reserved when only busy is set,
    // held when only valid is set, and releasing when both are set.
    reg [127:0] valid_map;
    reg [127:0] busy_map;          // DEQ or REL sent and not yet answered
    integer     position;

    // START FROM THE X1 REGISTER
    // A DEQ or REL taken by X1 marks its tag busy one cycle later, from the
    // X1 register, which keeps the decoder off the arbitration path. Until
    // then its tag is taken out of the free map and compared at lookup.
    wire         x1_start = x1_send & ((x1_opcode == OPCODE_DEQ) | (x1_opcode == OPCODE_GDEQ) | (x1_opcode == OPCODE_REL));
    reg  [127:0] start_select;

    always @* begin
        for (position = 0; position < 128; position = position + 1)
            start_select[position] = x1_start & (x1_tag == position[6:0]);
    end

    // LOWEST FREE TAG
    wire [127:0] free_map = ~(valid_map | busy_map | start_select);
    reg  [15:0]  group_any;
    reg  [15:0]  group_first;
    reg  [127:0] lowest_select;
    reg          seen;
    integer      group;

    always @* begin
        for (group = 0; group < 16; group = group + 1)
            group_any[group] = |free_map[8*group +: 8];

        seen = 1'b0;
        for (group = 0; group < 16; group = group + 1) begin
            group_first[group] = group_any[group] & ~seen;
            seen = seen | group_any[group];
        end

        for (group = 0; group < 16; group = group + 1) begin
            seen = 1'b0;
            for (position = 8*group; position < 8*group + 8; position = position + 1) begin
                lowest_select[position] = group_first[group] & free_map[position] & ~seen;
                seen = seen | free_map[position];
            end
        end

        tag_lowest = 7'd0;
        for (position = 0; position < 128; position = position + 1)
            tag_lowest = tag_lowest | ({7{lowest_select[position]}} & position[6:0]);
    end

    // FREE COUNT
    // The count of tags that are neither valid nor busy gives tag_available
    // without a 128-bit OR on the arbitration path.
    reg  [7:0] free_count;
    wire       x1_reserve = x1_send & ((x1_opcode == OPCODE_DEQ) | (x1_opcode == OPCODE_GDEQ));

    assign tag_available = (free_count > 8'd1) | ((free_count == 8'd1) & ~x1_reserve);

    // LOOKUP
    assign tag_valid = valid_map[lookup_tag];
    assign tag_releasing = busy_map[lookup_tag] | (x1_start & (x1_tag == lookup_tag));

    // COMPLETION AT R1
    wire response_ok = (response_status == STATUS_OK);
    wire response_dequeue = response_pop & ((response_opcode == OPCODE_DEQ) | (response_opcode == OPCODE_GDEQ));
    wire response_release = response_pop & (response_opcode == OPCODE_REL);
    wire set_valid = response_dequeue & response_ok;
    wire clear_valid = response_release & response_ok;
    wire clear_busy = response_dequeue | response_release;
    wire set_free = (response_dequeue & ~response_ok) | clear_valid;

    // MAP UPDATE
    reg [127:0] response_select;

    always @* begin
        for (position = 0; position < 128; position = position + 1)
            response_select[position] = (response_tag == position[6:0]);
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_map <= 128'd0;
            busy_map <= 128'd0;
            free_count <= 8'd128;
        end else begin
            free_count <= free_count - {7'd0, x1_reserve} + {7'd0, set_free};
            valid_map <= (valid_map & ~(response_select & {128{clear_valid}})) | (response_select & {128{set_valid}});
            busy_map <= (busy_map & ~(response_select & {128{clear_busy}})) | start_select;
        end
    end

    // IN-FLIGHT MACRO
    wire [31:0] entry = {8'd0, response_mode, response_port, response_core, response_seq, response_queue};

    assign inflight_read_enable = lookup_read;
    assign inflight_read_address = lookup_tag[6:1];
    assign inflight_write_enable = set_valid;
    assign inflight_write_address = response_tag[6:1];
    assign inflight_write_data = {entry, entry};
    assign inflight_write_mask = response_tag[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
