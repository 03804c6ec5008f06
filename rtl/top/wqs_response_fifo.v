// Eight-entry response FIFO of one slice, written straight from its link.
module wqs_response_fifo #(
    parameter SLICE = 0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         link_rsp_valid,
    input  wire [100:0] link_rsp_data,
    input  wire         head_take,
    output wire         head_valid,
    output wire [2:0]   head_port,
    output wire [79:0]  head_response,   // client response format
    output wire [2:0]   head_status,
    output wire [2:0]   head_opcode,
    output wire [6:0]   head_tag,
    output wire [2:0]   head_core,
    output wire [7:0]   head_queue,
    output wire [7:0]   head_seq,
    output wire [1:0]   head_mode
);

    localparam OPCODE_DEQ = 3'd2;
    localparam OPCODE_GDEQ = 3'd3;
    localparam OPCODE_REL = 3'd4;
    localparam STATUS_OK = 3'd0;

    // POINTERS
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] fill;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill <= 4'd0;
        end else begin
            if (link_rsp_valid)
                write_pointer <= write_pointer + 3'd1;
            if (head_take)
                read_pointer <= read_pointer + 3'd1;
            fill <= fill + {3'd0, link_rsp_valid} - {3'd0, head_take};
        end
    end

    // ENTRIES
    // The entries share one reset gate at their input, and every entry
    // clock is enabled during reset, so each entry still clears in reset.
    wire [100:0]     entry_input = link_rsp_data & {101{reset_n}};
    wire [8*101-1:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : entry
            wire gated_clk;
            reg  [100:0] data;

            wqs_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (~reset_n | (link_rsp_valid & (write_pointer == slot))),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= entry_input;

            assign entries[101*slot +: 101] = data;
        end
    endgenerate

    // HEAD
    reg [100:0] head;
    integer     index;

    always @* begin
        head = 101'd0;
        for (index = 0; index < 8; index = index + 1)
            head = head | ({101{read_pointer == index[2:0]}} & entries[101*index +: 101]);
    end

    assign head_valid = (fill != 4'd0);
    assign head_status = head[2:0];
    assign head_port = head[5:3];
    assign head_core = head[8:6];
    assign head_tag = head[15:9];
    assign head_opcode = head[18:16];
    assign head_queue = head[26:19];
    assign head_seq = head[34:27];
    assign head_mode = head[36:35];

    // CLIENT FORMAT
    wire dequeue_ok = ((head_opcode == OPCODE_DEQ) | (head_opcode == OPCODE_GDEQ)) & (head_status == STATUS_OK);
    wire tag_shown = dequeue_ok | (head_opcode == OPCODE_REL);
    wire [1:0] slice_number = SLICE;
    wire [8:0] client_tag = tag_shown ? {slice_number, head_tag} : 9'd0;

    assign head_response = {head[100:37], 1'b0, client_tag, head_core, head_status};

endmodule
