// Two-port 256x32 SRAM wrapper

module sram_tp_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [7:0]  write_addr,
    input  logic [31:0] wdata,
    input  logic        read,
    input  logic [7:0]  read_addr,
    output logic [31:0] rdata
);

    logic [31:0] dout;

    // port A writes, port B reads; delay control high, BIST off
    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (write),
        .A_WEN       (write),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (read),
        .B_WEN       (1'b0),
        .B_REN       (read),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // register read data at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= dout;
        end
    end

    // The macro has no read-write conflict handling, so the engine must never
    // read the address that it writes in the same cycle.
    always_ff @(posedge clk) begin
        if (rst_n && write && read) begin
            assert (write_addr != read_addr)
            else $error("sram_tp_256x32: read and write of address %0d in one cycle", read_addr);
        end
    end

endmodule
