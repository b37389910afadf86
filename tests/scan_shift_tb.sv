// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 20;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MAX_BITS = 16384;
    localparam real PERIOD = 40.0;

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    bit   pattern [CHAINS][MAX_BITS];
    int   length [CHAINS];
    int   max_length = 2048;
    int   flops = 0;
    int   seed = 1;
    int   errors = 0;
    int   mismatches [CHAINS];

`ifdef SCAN_TOP
    // Both clocks run at the shift period, resets held inactive
    angle_cfar dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .fclk          (clk),
        .frst_n        (1'b1),
        .desc_valid    (1'b0),
        .desc_data     (32'd0),
        .desc_ready    (),
        .gth_req_valid (),
        .gth_req_addr  (),
        .gth_req_ready (1'b0),
        .gth_rd_valid  (1'b0),
        .gth_rd_data   (32'd0),
        .gth_rd_credit (),
        .tgt_valid     (),
        .tgt_data      (),
        .tgt_last      (),
        .tgt_ready     (1'b0),
        .ahb_sel       (1'b0),
        .ahb_addr      (12'd0),
        .ahb_trans     (2'd0),
        .ahb_write     (1'b0),
        .ahb_size      (3'd0),
        .ahb_wdata     (32'd0),
        .ahb_ready     (1'b1),
        .ahb_rdata     (),
        .ahb_readyout  (),
        .ahb_resp      (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    cfar_engine dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .disp_start   (1'b0),
        .disp_tag     (7'd0),
        .disp_range   (9'd0),
        .disp_doppler (7'd0),
        .disp_guard   (2'd0),
        .disp_train   (3'd0),
        .disp_scale   (16'd0),
        .disp_wr_en   (1'b0),
        .disp_wr_addr (8'd0),
        .disp_wr_data (32'd0),
        .disp_ready   (),
        .res_valid    (),
        .res_ready    (1'b0),
        .res_data     (),
        .res_tag      (),
        .res_count    (),
        .res_last     (),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    always #(PERIOD / 2) clk = ~clk;

    // Drive scan_in in mid-cycle, after the output has been sampled
    task automatic shift(input logic [CHAINS-1:0] bits);
        @(negedge clk);
        scan_in = bits;
        @(posedge clk);
    endtask

    initial begin
        int cycle;
        int bits;
        bit found [CHAINS];
        logic [CHAINS-1:0] word;

        void'($value$plusargs("max_length=%d", max_length));
        void'($value$plusargs("flops=%d", flops));
        void'($value$plusargs("seed=%d", seed));
        $display("scan_shift: %0d chains, shift period %0.1f ns, seed %0d", CHAINS, PERIOD, seed);
        $fflush();
        void'($urandom(seed));

        // Flush the unknown start state with zeros
        for (cycle = 0; cycle < max_length; cycle++) begin
            shift('0);
        end
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== 1'b0) begin
                $display("ERROR chain %0d: scan_out is %b after %0d zeros, broken or longer than that",
                         chain, scan_out[chain], max_length);
                errors++;
            end
        end
        $display("scan_shift: flushed with %0d zeros", max_length);
        $fflush();

        // Measure each chain by a single one
        for (int chain = 0; chain < CHAINS; chain++) begin
            found[chain] = 1'b0;
            length[chain] = 0;
        end
        scan_in = '1;
        @(posedge clk);
        for (cycle = 1; cycle <= max_length; cycle++) begin
            int waiting;
            waiting = 0;
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!found[chain] && scan_out[chain] === 1'b1) begin
                    found[chain] = 1'b1;
                    length[chain] = cycle;
                end
                waiting += found[chain] ? 0 : 1;
            end
            scan_in = '0;
            if (waiting == 0) break;
            @(posedge clk);
        end
        bits = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!found[chain]) begin
                $display("ERROR chain %0d: the marker never came out", chain);
                errors++;
            end else begin
                $display("scan_shift: chain %0d, %0d flops", chain, length[chain]);
                $fflush();
            end
            bits = (length[chain] > bits) ? length[chain] : bits;
        end

        // Count every scan flop of the netlist on some chain
        if (flops > 0) begin
            int total;
            total = 0;
            for (int chain = 0; chain < CHAINS; chain++) total += length[chain];
            if (total != flops) begin
                $display("ERROR chains hold %0d flops, the netlist has %0d scan flops", total, flops);
                errors++;
            end else begin
                $display("scan_shift: chains hold all %0d scan flops", total);
                $fflush();
            end
        end

        // Push a random pattern three chain lengths long, and compare bit for bit
        bits = 3 * bits + 64;
        if (bits > MAX_BITS) begin
            $display("ERROR pattern of %0d bits is over %0d", bits, MAX_BITS);
            errors++;
            bits = MAX_BITS;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            for (int index = 0; index < bits; index++) begin
                pattern[chain][index] = 1'($urandom);
            end
        end
        $display("scan_shift: shifting %0d random bits through every chain", bits);
        $fflush();
        for (cycle = 0; cycle < bits; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                source = cycle - length[chain];
                if (found[chain] && source >= 0 && scan_out[chain] !== pattern[chain][source]) begin
                    if (mismatches[chain] < 3) begin
                        $display("ERROR chain %0d, bit %0d: scan_out %b, expected %b", chain, source,
                                 scan_out[chain], pattern[chain][source]);
                    end
                    mismatches[chain]++;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                word[chain] = pattern[chain][cycle];
            end
            scan_in = word;
            @(posedge clk);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] > 0) begin
                $display("scan_shift: chain %0d, %0d of %0d bits wrong", chain, mismatches[chain],
                         bits - length[chain]);
                $fflush();
                errors++;
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
