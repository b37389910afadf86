// Dispatch bus repeater

module disp_repeater (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        in_start,
    input  logic [6:0]  in_tag,
    input  logic [8:0]  in_range,
    input  logic [6:0]  in_doppler,
    input  logic [1:0]  in_guard,
    input  logic [2:0]  in_train,
    input  logic [15:0] in_scale,
    input  logic        in_wr_en,
    input  logic [7:0]  in_wr_addr,
    input  logic [31:0] in_wr_data,
    output logic        out_ready,

    output logic        out_start,
    output logic [6:0]  out_tag,
    output logic [8:0]  out_range,
    output logic [6:0]  out_doppler,
    output logic [1:0]  out_guard,
    output logic [2:0]  out_train,
    output logic [15:0] out_scale,
    output logic        out_wr_en,
    output logic [7:0]  out_wr_addr,
    output logic [31:0] out_wr_data,
    input  logic        in_ready
);

    logic start_clk;
    logic word_clk;

    // control and returned ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_start <= 1'b0;
            out_wr_en <= 1'b0;
            out_ready <= 1'b0;
        end else begin
            out_start <= in_start;
            out_wr_en <= in_wr_en;
            out_ready <= in_ready;
        end
    end

    // Gate the payload, so that only the addressed engine's copy toggles.
    clock_gate u_start_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (in_start),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (in_wr_en),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_tag     <= '0;
            out_range   <= '0;
            out_doppler <= '0;
            out_guard   <= '0;
            out_train   <= '0;
            out_scale   <= '0;
        end else begin
            out_tag     <= in_tag;
            out_range   <= in_range;
            out_doppler <= in_doppler;
            out_guard   <= in_guard;
            out_train   <= in_train;
            out_scale   <= in_scale;
        end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_wr_addr <= '0;
            out_wr_data <= '0;
        end else begin
            out_wr_addr <= in_wr_addr;
            out_wr_data <= in_wr_data;
        end
    end

endmodule
