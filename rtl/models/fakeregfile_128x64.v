// Behavioural model of the kit's 128-word masked register file with separate read and write clocks.
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire [63:0] wdata_in,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg [63:0] memory [0:127];

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // READ PORT
    // A read of the word written at the same edge returns the old data.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
