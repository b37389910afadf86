// Column-pair window registers

module engine_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic        write_ring,
    input  logic [3:0]  write_row,
    input  logic [31:0] write_data,

    input  logic [3:0]  read_row,
    output logic [31:0] ring0_data,
    output logic [31:0] ring1_data
);

    logic [31:0] word [2][16];

    // one gated word per ring row
    for (genvar ring = 0; ring < 2; ring++) begin : g_ring
        for (genvar row = 0; row < 16; row++) begin : g_row
            logic        word_enable;
            logic        word_clk;
            logic [31:0] value;

            assign word_enable = write_enable && (write_ring == ring[0]) && (write_row == row[3:0]);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (word_enable),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= '0;
                end else begin
                    value <= write_data;
                end
            end

            assign word[ring][row] = value;
        end
    end

    assign ring0_data = word[0][read_row];
    assign ring1_data = word[1][read_row];

endmodule
