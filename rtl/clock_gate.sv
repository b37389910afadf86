// Clock gate with test enable

module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Open the gate while the reset is asserted, so that every gated register
    // is clocked through the reset as well as cleared by it. From a random
    // power-on state a reset net can start low, and an edge-triggered model
    // of the asynchronous clear would then leave a closed bank uncleared.
    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable | ~rst_n),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
