// Event counter

module event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        event_pulse,
    output logic [31:0] count
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (event_pulse) begin
            count <= count + 32'd1;
        end
    end

endmodule
