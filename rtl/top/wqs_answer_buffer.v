// Two-entry buffer of one port for the answers made by the top itself.
module wqs_answer_buffer #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [3:0]  x1_answer,
    input  wire [11:0] x1_port,
    input  wire [11:0] x1_core,
    input  wire [11:0] x1_opcode,
    input  wire [27:0] x1_tag,
    input  wire [11:0] x1_status,
    output wire        room,
    input  wire        head_take,
    output wire        head_valid,
    output wire [14:0] head_response  // client response bits [14:0]
);

    localparam OPCODE_REL = 3'd4;

    // INCOMING ANSWER
    reg        write;
    reg [14:0] answer;
    integer    slice;

    always @* begin
        write = 1'b0;
        answer = 15'd0;
        for (slice = 0; slice < 4; slice = slice + 1) begin
            if (x1_answer[slice] & (x1_port[3*slice +: 3] == PORT)) begin
                write = 1'b1;
                answer[2:0] = x1_status[3*slice +: 3];
                answer[5:3] = x1_core[3*slice +: 3];
                if (x1_opcode[3*slice +: 3] == OPCODE_REL)
                    answer[14:6] = {slice[1:0], x1_tag[7*slice +: 7]};
            end
        end
    end

    // POINTERS
    reg       write_pointer;
    reg       read_pointer;
    reg [1:0] fill;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            fill <= 2'd0;
        end else begin
            if (write)
                write_pointer <= ~write_pointer;
            if (head_take)
                read_pointer <= ~read_pointer;
            fill <= fill + {1'b0, write} - {1'b0, head_take};
        end
    end

    // An answer in X1 counts against the room, and a take in this cycle
    // does not, so the buffer never holds more than two.
    assign room = (fill == 2'd0) | ((fill == 2'd1) & ~write);

    // ENTRIES
    wire [14:0] entry_input = answer & {15{reset_n}};
    wire [29:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : entry
            wire gated_clk;
            reg  [14:0] data;

            wqs_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (~reset_n | (write & (write_pointer == slot))),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= entry_input;

            assign entries[15*slot +: 15] = data;
        end
    endgenerate

    assign head_valid = (fill != 2'd0);
    assign head_response = read_pointer ? entries[29:15] : entries[14:0];

endmodule
