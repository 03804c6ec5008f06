// Client port receiver with the request FIFO and both credit counts of one mesh stop.
module wqs_client_port #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        slices_ready,
    input  wire        request_valid,
    input  wire [88:0] request_data,     // client request without bits [31:25]
    output reg         request_credit,
    input  wire        response_credit,
    input  wire        answer_room,
    input  wire        head_take,
    output wire        head_ready,
    output wire [3:0]  head_target,      // one-hot slice
    output wire        head_dequeue,
    output wire        head_release,
    output wire        head_bad,         // answered BAD_OP by the top
    output wire [2:0]  head_opcode,
    output wire [2:0]  head_core,
    output wire [7:0]  head_queue,
    output wire [6:0]  head_tag,
    output wire [63:0] head_data
);

    localparam OPCODE_ENQ = 3'd1;
    localparam OPCODE_DEQ = 3'd2;
    localparam OPCODE_GDEQ = 3'd3;
    localparam OPCODE_REL = 3'd4;
    localparam OPCODE_CFG = 3'd5;

    // REQUEST CREDITS
    reg [2:0] credits_owed;
    reg       port_open;           // first request credit sent

    wire credit_next = slices_ready & ((credits_owed != 3'd0) | head_take);

    always @(posedge clk) begin
        if (!reset_n) begin
            credits_owed <= 3'd4;
            request_credit <= 1'b0;
            port_open <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {2'd0, head_take} - {2'd0, credit_next};
            request_credit <= credit_next;
            port_open <= port_open | credit_next;
        end
    end

    // REQUEST FIFO
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg  [2:0] fill;

    wire write = request_valid & port_open;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fill <= 3'd0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 2'd1;
            if (head_take)
                read_pointer <= read_pointer + 2'd1;
            fill <= fill + {2'd0, write} - {2'd0, head_take};
        end
    end

    // DECODE AT THE PINS
    wire [2:0] opcode = request_data[2:0];
    wire       is_dequeue = (opcode == OPCODE_DEQ) | (opcode == OPCODE_GDEQ);
    wire       is_release = (opcode == OPCODE_REL);
    wire       is_configure = (opcode == OPCODE_CFG) & (PORT == 0);
    wire       is_bad = ~(is_dequeue | is_release | is_configure | (opcode == OPCODE_ENQ));
    wire [1:0] slice = is_release ? request_data[24:23] : request_data[15:14];
    wire [3:0] target = 4'd1 << slice;

    // ENTRIES
    // The entries share one reset gate at their input, and every entry
    // clock is enabled during reset, so each entry still clears in reset.
    wire [91:0]     entry_fields = {is_bad, is_release, is_dequeue, target, request_data[88:25], request_data[22:16], request_data[13:0]};
    wire [91:0]     entry_input = entry_fields & {92{reset_n}};
    wire [4*92-1:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : entry
            wire gated_clk;
            reg  [91:0] data;

            wqs_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (~reset_n | (write & (write_pointer == slot))),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= entry_input;

            assign entries[92*slot +: 92] = data;
        end
    endgenerate

    // HEAD
    reg [91:0] head;

    always @* begin
        case (read_pointer)
            2'd0: head = entries[91:0];
            2'd1: head = entries[183:92];
            2'd2: head = entries[275:184];
            default: head = entries[367:276];
        endcase
    end

    assign head_opcode = head[2:0];
    assign head_core = head[5:3];
    assign head_queue = head[13:6];
    assign head_tag = head[20:14];
    assign head_data = head[84:21];
    assign head_target = head[88:85];
    assign head_dequeue = head[89];
    assign head_release = head[90];
    assign head_bad = head[91];

    // RESPONSE CREDITS
    reg [3:0] response_credits;    // returned and not yet reserved

    always @(posedge clk) begin
        if (!reset_n)
            response_credits <= 4'd0;
        else
            response_credits <= response_credits + {3'd0, response_credit} - {3'd0, head_take};
    end

    assign head_ready = (fill != 3'd0) & (response_credits != 4'd0) & answer_room;

endmodule
