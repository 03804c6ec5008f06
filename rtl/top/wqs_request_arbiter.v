// X1 arbiter of one slice over the request FIFO heads of the eight client ports.
module wqs_request_arbiter #(
    parameter SLICE = 0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [7:0]   head_ready,
    input  wire [31:0]  head_target,
    input  wire [7:0]   head_dequeue,
    input  wire [7:0]   head_release,
    input  wire [7:0]   head_bad,
    input  wire [23:0]  head_opcode,
    input  wire [23:0]  head_core,
    input  wire [63:0]  head_queue,
    input  wire [55:0]  head_tag,
    input  wire [511:0] head_data,
    output wire [7:0]   head_take,
    input  wire         tag_available,
    input  wire [6:0]   tag_lowest,
    input  wire         tag_valid,
    input  wire         tag_releasing,
    output reg  [6:0]   lookup_tag,
    output wire         lookup_read,
    input  wire         response_pop,
    output reg          x1_send,
    output reg          x1_answer,
    output reg  [2:0]   x1_status,
    output reg  [2:0]   x1_opcode,
    output reg  [2:0]   x1_port,
    output reg  [2:0]   x1_core,
    output reg  [7:0]   x1_queue,
    output reg  [6:0]   x1_tag,
    output reg  [63:0]  x1_data
);

    localparam STATUS_RETRY = 3'd4;
    localparam STATUS_BAD_TAG = 3'd5;
    localparam STATUS_BAD_OP = 3'd6;

    // SLICE ROOM
    // The room is registered for both outcomes of this cycle's decision,
    // which keeps the count's adder off the arbitration path.
    reg  [3:0] unclaimed;          // requests in X2, in the slice and in the response FIFO
    reg        slice_room;
    wire [3:0] unclaimed_next = unclaimed + {3'd0, x1_send} - {3'd0, response_pop};
    wire       send;

    always @(posedge clk) begin
        if (!reset_n) begin
            unclaimed <= 4'd0;
            slice_room <= 1'b1;
        end else begin
            unclaimed <= unclaimed_next;
            slice_room <= send ? (unclaimed_next < 4'd7) : (unclaimed_next < 4'd8);
        end
    end

    // CANDIDATES
    reg [7:0] request;
    integer   port;

    always @* begin
        for (port = 0; port < 8; port = port + 1)
            request[port] = head_ready[port]
                          & head_target[4*port + SLICE]
                          & (slice_room | head_bad[port] | (head_dequeue[port] & ~tag_available));
    end

    // ROUND ROBIN
    wire [7:0] grant;

    wqs_round_robin #(
        .WIDTH (8)
    ) u_round_robin (
        .clk     (clk),
        .reset_n (reset_n),
        .request (request),
        .grant   (grant)
    );

    assign head_take = grant;

    // WINNER
    reg [2:0]  winner_opcode;
    reg [2:0]  winner_port;
    reg [2:0]  winner_core;
    reg [7:0]  winner_queue;
    reg [63:0] winner_data;

    always @* begin
        winner_opcode = 3'd0;
        winner_port = 3'd0;
        winner_core = 3'd0;
        winner_queue = 8'd0;
        lookup_tag = 7'd0;
        winner_data = 64'd0;
        for (port = 0; port < 8; port = port + 1) begin
            winner_opcode = winner_opcode | ({3{grant[port]}} & head_opcode[3*port +: 3]);
            winner_port = winner_port | ({3{grant[port]}} & port[2:0]);
            winner_core = winner_core | ({3{grant[port]}} & head_core[3*port +: 3]);
            winner_queue = winner_queue | ({8{grant[port]}} & head_queue[8*port +: 8]);
            lookup_tag = lookup_tag | ({7{grant[port]}} & head_tag[7*port +: 7]);
            winner_data = winner_data | ({64{grant[port]}} & head_data[64*port +: 64]);
        end
    end

    wire granted = |grant;
    wire winner_dequeue = |(grant & head_dequeue);
    wire winner_release = |(grant & head_release);
    wire winner_bad = |(grant & head_bad);

    // DECISION
    wire release_free = tag_valid & ~tag_releasing;
    assign send = granted & ~winner_bad & (winner_dequeue ? tag_available : (~winner_release | release_free));
    wire answer = granted & ~send;

    reg [2:0] status;

    always @* begin
        if (winner_bad)
            status = STATUS_BAD_OP;
        else if (winner_release & ~tag_valid)
            status = STATUS_BAD_TAG;
        else
            status = STATUS_RETRY;
    end

    assign lookup_read = winner_release;

    // X1 REGISTER
    always @(posedge clk) begin
        if (!reset_n) begin
            x1_send <= 1'b0;
            x1_answer <= 1'b0;
            x1_status <= 3'd0;
            x1_opcode <= 3'd0;
            x1_port <= 3'd0;
            x1_core <= 3'd0;
            x1_queue <= 8'd0;
            x1_tag <= 7'd0;
            x1_data <= 64'd0;
        end else begin
            x1_send <= send;
            x1_answer <= answer;
            x1_status <= status;
            x1_opcode <= winner_opcode;
            x1_port <= winner_port;
            x1_core <= winner_core;
            x1_queue <= winner_queue;
            x1_tag <= winner_dequeue ? tag_lowest : lookup_tag;
            x1_data <= winner_data;
        end
    end

endmodule
