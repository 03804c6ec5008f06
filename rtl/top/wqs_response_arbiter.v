// R1 arbiter of one port over the slice response FIFOs and its answer buffer, with the R2 register.
module wqs_response_arbiter #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [3:0]   slice_valid,
    input  wire [11:0]  slice_port,
    input  wire [319:0] slice_response,
    output wire [3:0]   slice_take,
    input  wire         answer_valid,
    input  wire [14:0]  answer_response,
    output wire         answer_take,
    output reg          client_rsp_valid,
    output reg  [79:0]  client_rsp_data
);

    // CANDIDATES
    reg [4:0] request;
    integer   slice;

    always @* begin
        for (slice = 0; slice < 4; slice = slice + 1)
            request[slice] = slice_valid[slice] & (slice_port[3*slice +: 3] == PORT);
        request[4] = answer_valid;
    end

    // ROUND ROBIN
    wire [4:0] grant;

    wqs_round_robin #(
        .WIDTH (5)
    ) u_round_robin (
        .clk     (clk),
        .reset_n (reset_n),
        .request (request),
        .grant   (grant)
    );

    assign slice_take = grant[3:0];
    assign answer_take = grant[4];

    // RESPONSE
    reg [79:0] response;

    always @* begin
        response = {65'd0, {15{grant[4]}} & answer_response};
        for (slice = 0; slice < 4; slice = slice + 1)
            response = response | ({80{grant[slice]}} & slice_response[80*slice +: 80]);
    end

    // R2 REGISTER
    always @(posedge clk) begin
        if (!reset_n) begin
            client_rsp_valid <= 1'b0;
            client_rsp_data <= 80'd0;
        end else begin
            client_rsp_valid <= |grant;
            client_rsp_data <= response;
        end
    end

endmodule
