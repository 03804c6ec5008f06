// Round-robin arbiter whose search starts just after its last grant.
module wqs_round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    function [WIDTH-1:0] lowest_set;
        input [WIDTH-1:0] bits;
        integer index;
        reg     seen;
        begin
            seen = 1'b0;
            for (index = 0; index < WIDTH; index = index + 1) begin
                lowest_set[index] = bits[index] & ~seen;
                seen = seen | bits[index];
            end
        end
    endfunction

    // PICK
    reg  [WIDTH-1:0] priority_mask;  // requesters after the last grant
    wire [WIDTH-1:0] masked_request = request & priority_mask;
    wire [WIDTH-1:0] masked_grant = lowest_set(masked_request);
    wire [WIDTH-1:0] plain_grant = lowest_set(request);

    assign grant = (|masked_request) ? masked_grant : plain_grant;

    // ADVANCE
    reg [WIDTH-1:0] mask_after_grant;
    integer position;

    always @* begin
        mask_after_grant[0] = 1'b0;
        for (position = 1; position < WIDTH; position = position + 1)
            mask_after_grant[position] = mask_after_grant[position-1] | grant[position-1];
    end

    always @(posedge clk) begin
        if (!reset_n)
            priority_mask <= {WIDTH{1'b0}};
        else if (|request)
            priority_mask <= mask_after_grant;
    end

endmodule
