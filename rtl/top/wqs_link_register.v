// X2 link register of one slice, where a REL takes its in-flight entry.
module wqs_link_register (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        x1_send,
    input  wire [2:0]  x1_opcode,
    input  wire [2:0]  x1_port,
    input  wire [2:0]  x1_core,
    input  wire [7:0]  x1_queue,
    input  wire [6:0]  x1_tag,
    input  wire [63:0] x1_data,
    input  wire [63:0] inflight_read_data,
    output reg         link_req_valid,
    output reg  [87:0] link_req_data
);

    localparam OPCODE_REL = 3'd4;

    // IN-FLIGHT ENTRY
    wire [23:0] entry = x1_tag[0] ? inflight_read_data[55:32] : inflight_read_data[23:0];
    wire        unused_entry_bits = &{inflight_read_data[63:56], inflight_read_data[31:24]};
    wire        release_request = (x1_opcode == OPCODE_REL);
    wire [7:0]  queue = release_request ? entry[7:0] : x1_queue;
    wire [63:0] data = release_request ? {48'd0, entry[23:8]} : x1_data;

    // X2 REGISTER
    always @(posedge clk) begin
        if (!reset_n) begin
            link_req_valid <= 1'b0;
            link_req_data <= 88'd0;
        end else begin
            link_req_valid <= x1_send;
            link_req_data <= {data, x1_tag, queue, x1_core, x1_port, x1_opcode};
        end
    end

endmodule
