// Column-pair window registers

module engine_window (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic        write_ring,
    input  logic [3:0]  write_row,
    input  logic [31:0] write_data,

    input  logic [3:0]  read_row_next,
    output logic [31:0] ring0_data,
    output logic [31:0] ring1_data
);

    localparam int BYTES = 4;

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
                .rst_n       (rst_n),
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

    // Register the read row once per ring and byte, so that no select net
    // drives more than 64 multiplexer inputs. The copies are equal by design;
    // keep stops synthesis from merging them back into one register.
    for (genvar ring = 0; ring < 2; ring++) begin : g_read
        for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
            logic [3:0] read_row;
            logic [7:0] selected [16];

            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_row <= '0;
                end else begin
                    read_row <= read_row_next;
                end
            end

            for (genvar row = 0; row < 16; row++) begin : g_row
                assign selected[row] = word[ring][row][8 * byte_index +: 8];
            end

            if (ring == 0) begin : g_ring0
                assign ring0_data[8 * byte_index +: 8] = selected[read_row];
            end else begin : g_ring1
                assign ring1_data[8 * byte_index +: 8] = selected[read_row];
            end
        end
    end

endmodule
