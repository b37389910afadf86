// Reset release register

module reset_register (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic stage_rst_n
);

    logic released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    // In test mode the reset port drives the net, so that a scan shift
    // through this register never resets the logic behind it.
    assign stage_rst_n = test_mode ? test_rst_n : released;

endmodule
