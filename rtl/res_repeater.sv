// Result path repeater

module res_repeater (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [6:0]  in_tag,
    input  logic [2:0]  in_count,
    input  logic        in_last,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic [6:0]  out_tag,
    output logic [2:0]  out_count,
    output logic        out_last
);

    localparam int WIDTH = 75;

    logic             skid_valid;
    logic [WIDTH-1:0] skid;
    logic [WIDTH-1:0] incoming;
    logic [WIDTH-1:0] held;
    logic             take;
    logic             out_free;
    logic             out_load;
    logic             skid_load;
    logic             out_clk;
    logic             skid_clk;

    assign incoming = {in_data, in_tag, in_count, in_last};

    // The skid entry fills only while the output stalls, so in_ready can
    // be a register and the path still moves one transfer per cycle.
    always_comb begin
        take = in_valid && in_ready;
        out_free = !out_valid || out_ready;
        out_load = out_free && (skid_valid || take);
        skid_load = take && !(out_free && !skid_valid);
    end

    // output entry
    clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (out_load),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else if (skid_valid) begin
            held <= skid;
        end else begin
            held <= incoming;
        end
    end

    assign {out_data, out_tag, out_count, out_last} = held;

    // skid entry
    clock_gate u_skid_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid <= '0;
        end else begin
            skid <= incoming;
        end
    end

    // handshake state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid || take;
            end
            if (skid_load) begin
                skid_valid <= 1'b1;
            end else if (out_free) begin
                skid_valid <= 1'b0;
            end
            in_ready <= !(skid_load || (skid_valid && !out_free));
        end
    end

endmodule
