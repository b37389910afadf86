// Strongest four peaks

module engine_top4 (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        clear,
    input  logic        insert,
    input  logic [24:0] key,
    input  logic [10:0] margin,

    output logic [2:0]  count,
    output logic [24:0] entry_key [4],
    output logic [10:0] entry_margin [4]
);

    logic [3:0] valid;
    logic [3:0] below;

    // the new key goes above every entry that it beats
    for (genvar index = 0; index < 4; index++) begin : g_compare
        assign below[index] = !valid[index] || (key > entry_key[index]);
    end

    // Each entry's enable becomes one clock gate from clk in synthesis. A
    // list-wide gate above them would put two gates in series on the clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            for (int index = 0; index < 4; index++) begin
                entry_key[index]    <= '0;
                entry_margin[index] <= '0;
            end
        end else if (clear) begin
            valid <= '0;
        end else if (insert) begin
            if (below[0]) begin
                valid[0]        <= 1'b1;
                entry_key[0]    <= key;
                entry_margin[0] <= margin;
            end
            for (int index = 1; index < 4; index++) begin
                if (below[index - 1]) begin
                    valid[index]        <= valid[index - 1];
                    entry_key[index]    <= entry_key[index - 1];
                    entry_margin[index] <= entry_margin[index - 1];
                end else if (below[index]) begin
                    valid[index]        <= 1'b1;
                    entry_key[index]    <= key;
                    entry_margin[index] <= margin;
                end
            end
        end
    end

    always_comb begin
        count = 3'd0;
        for (int index = 0; index < 4; index++) begin
            count = count + {2'b00, valid[index]};
        end
    end

    // the list stays sorted with its valid entries first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            for (int index = 1; index < 4; index++) begin
                assert (!valid[index] || (valid[index - 1] && (entry_key[index - 1] > entry_key[index])))
                else $error("engine_top4: list out of order at entry %0d", index);
            end
        end
    end

endmodule
