// Behavioural model of the kit's clock gate ICGx1 in its L threshold, for four-state simulation.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    // ENABLE LATCH
    always @*
        if (!CLK)
            open = ENA | SE;

    // An unknown enable keeps the gated clock low, so that a register behind the gate takes its reset value
    // only where the gate is known to be open in reset. An X on the clock would count as an edge.
    assign GCLK = CLK & (open === 1'b1);

endmodule
