// Fabric feedthrough registers: data and valid going south, credit going north.
module slice_feed (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [127:0] fabric_n_data,
    input  wire         fabric_n_valid,
    output reg          fabric_n_credit,
    output reg  [127:0] fabric_s_data,
    output reg          fabric_s_valid,
    input  wire         fabric_s_credit
);

    wire data_clk;

    // DATA CLOCK GATE
    // The gate is also open in reset to keep every gate of the slice enabled then,
    // although these registers have no reset value to take.
    wqs_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fabric_n_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // FEEDTHROUGH REGISTERS
    // No reset here, so a reset of the scheduler never drops a fabric beat.
    always @(posedge data_clk) begin
        fabric_s_data <= fabric_n_data;
    end

    always @(posedge clk) begin
        fabric_s_valid  <= fabric_n_valid;
        fabric_n_credit <= fabric_s_credit;
    end

endmodule
