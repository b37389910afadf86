// Reset synchroniser with test bypass

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic meta;
    logic released;

    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta     <= 1'b0;
            released <= 1'b0;
        end else begin
            meta     <= 1'b1;
            released <= meta;
        end
    end

    // In test mode the port drives the reset net, so that a scan shift
    // through these registers never resets the logic behind them.
    assign sync_rst_n = test_mode ? rst_n : released;

endmodule
