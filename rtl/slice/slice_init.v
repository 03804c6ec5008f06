// Initialization after reset: clears the state words and links every descriptor slot into the free list.
module slice_init (
    input  wire         clk,
    input  wire         rst_n,
    output wire         init_write,
    output reg  [6:0]   init_address,
    output wire [127:0] init_next_data,   // next-pointer macro 1 in [127:64], macro 0 in [63:0]
    output reg          link_ready
);

    // WORD COUNTER
    always @(posedge clk) begin
        if (!rst_n) begin
            init_address <= 7'd0;
            link_ready   <= 1'b0;
        end else if (!link_ready) begin
            init_address <= init_address + 7'd1;
            link_ready   <= init_address == 7'd127;
        end
    end

    assign init_write = ~link_ready;

    // FREE LIST LINKS
    // Slot d points to d + 1. Word w of macro m holds slots 4w to 4w + 3 of that macro,
    // and only the last lane carries into the word number.
    wire [7:0] low_successor  = {1'b0, init_address} + 8'd1;
    wire [7:0] high_successor = {1'b1, init_address} + 8'd1;

    assign init_next_data[15:0]    = {6'd0, 1'b0, init_address, 2'd1};
    assign init_next_data[31:16]   = {6'd0, 1'b0, init_address, 2'd2};
    assign init_next_data[47:32]   = {6'd0, 1'b0, init_address, 2'd3};
    assign init_next_data[63:48]   = {6'd0, low_successor, 2'd0};
    assign init_next_data[79:64]   = {6'd0, 1'b1, init_address, 2'd1};
    assign init_next_data[95:80]   = {6'd0, 1'b1, init_address, 2'd2};
    assign init_next_data[111:96]  = {6'd0, 1'b1, init_address, 2'd3};
    assign init_next_data[127:112] = {6'd0, high_successor, 2'd0};

endmodule
