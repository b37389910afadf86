// Four-state check of the control outputs
`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_PERIOD = 7.142;
    localparam real FABRIC_PERIOD = 14.285;
    localparam int CORE_RESET_CYCLES = 4;
    localparam int FABRIC_RESET_CYCLES = 2;

    logic        clk = 1'b0;
    logic        fclk = 1'b0;
    logic        rst_n;
    logic        frst_n;
    logic        desc_valid;
    logic [31:0] desc_data;
    logic        desc_ready;
    logic        gth_req_valid;
    logic [15:0] gth_req_addr;
    logic        gth_req_ready;
    logic        gth_rd_valid;
    logic [31:0] gth_rd_data;
    logic        gth_rd_credit;
    logic        tgt_valid;
    logic [63:0] tgt_data;
    logic        tgt_last;
    logic        tgt_ready;
    logic        ahb_sel;
    logic [11:0] ahb_addr;
    logic [1:0]  ahb_trans;
    logic        ahb_write;
    logic [2:0]  ahb_size;
    logic [31:0] ahb_wdata;
    logic        ahb_ready;
    logic [31:0] ahb_rdata;
    logic        ahb_readyout;
    logic        ahb_resp;
    logic [19:0] scan_out;

    int cycles = 2000;
    int errors = 0;
    int records = 0;
    int words = 0;
    bit core_in_reset = 1'b1;
    bit fabric_in_reset = 1'b1;
    bit core_checked = 1'b0;
    bit fabric_checked = 1'b0;

    angle_cfar dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .fclk          (fclk),
        .frst_n        (frst_n),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .gth_req_valid (gth_req_valid),
        .gth_req_addr  (gth_req_addr),
        .gth_req_ready (gth_req_ready),
        .gth_rd_valid  (gth_rd_valid),
        .gth_rd_data   (gth_rd_data),
        .gth_rd_credit (gth_rd_credit),
        .tgt_valid     (tgt_valid),
        .tgt_data      (tgt_data),
        .tgt_last      (tgt_last),
        .tgt_ready     (tgt_ready),
        .ahb_sel       (ahb_sel),
        .ahb_addr      (ahb_addr),
        .ahb_trans     (ahb_trans),
        .ahb_write     (ahb_write),
        .ahb_size      (ahb_size),
        .ahb_wdata     (ahb_wdata),
        .ahb_ready     (ahb_ready),
        .ahb_rdata     (ahb_rdata),
        .ahb_readyout  (ahb_readyout),
        .ahb_resp      (ahb_resp),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'bx),
        .scan_out      (scan_out)
    );

    always #(CORE_PERIOD / 2) clk = ~clk;

    // Start the fabric clock out of phase with the core clock
    initial begin
        #3.3;
        forever #(FABRIC_PERIOD / 2) fclk = ~fclk;
    end

    function automatic bit known(logic value);
        return !$isunknown(value);
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // Check the core outputs in mid-cycle
    always @(negedge clk) begin
        if (core_in_reset) begin
            if (desc_ready !== 1'b0) fail($sformatf("desc_ready is %b in reset", desc_ready));
            if (gth_req_valid !== 1'b0) fail($sformatf("gth_req_valid is %b in reset", gth_req_valid));
            if (gth_rd_credit !== 1'b0) fail($sformatf("gth_rd_credit is %b in reset", gth_rd_credit));
            if (tgt_valid !== 1'b0) fail($sformatf("tgt_valid is %b in reset", tgt_valid));
        end else begin
            core_checked = 1'b1;
            if (!known(desc_ready)) fail($sformatf("desc_ready is %b", desc_ready));
            if (!known(gth_req_valid)) fail($sformatf("gth_req_valid is %b", gth_req_valid));
            if (!known(gth_rd_credit)) fail($sformatf("gth_rd_credit is %b", gth_rd_credit));
            if (!known(tgt_valid)) fail($sformatf("tgt_valid is %b", tgt_valid));
            if (!known(tgt_last)) fail($sformatf("tgt_last is %b", tgt_last));
        end
    end

    // Check the AHB outputs in mid-cycle
    always @(negedge fclk) begin
        if (fabric_in_reset) begin
            if (ahb_readyout !== 1'b1) fail($sformatf("ahb_readyout is %b in reset", ahb_readyout));
            if (!known(ahb_resp)) fail($sformatf("ahb_resp is %b in reset", ahb_resp));
        end else begin
            fabric_checked = 1'b1;
            if (!known(ahb_readyout)) fail($sformatf("ahb_readyout is %b", ahb_readyout));
            if (!known(ahb_resp)) fail($sformatf("ahb_resp is %b", ahb_resp));
        end
    end

    // Resets at their minimum length, both asserted at once
    initial begin
        rst_n = 1'b0;
        frst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        core_in_reset = 1'b0;
        $display("four_state: rst_n released at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
        $fflush();
    end

    // Release frst_n just after an fclk edge, as the SoC does
    initial begin
        @(posedge fclk);
        repeat (FABRIC_RESET_CYCLES) @(posedge fclk);
        #0.5 frst_n = 1'b1;
        fabric_in_reset = 1'b0;
        $display("four_state: frst_n released at %0.3f ns after %0d fclk cycles", $realtime, FABRIC_RESET_CYCLES);
        $fflush();
    end

    // Descriptors: data unknown while not offered
    initial begin
        desc_valid = 1'b0;
        desc_data = 'x;
        wait (!core_in_reset);
        repeat (30) @(posedge clk);
        for (int index = 0; index < 3; index++) begin
            #0.5;
            desc_valid = 1'b1;
            desc_data = {9'(index + 5), 7'(index + 1), 16'(index * 256)};
            @(posedge clk);
            while (desc_ready !== 1'b1) @(posedge clk);
            #0.5;
            desc_valid = 1'b0;
            desc_data = 'x;
            repeat (5) @(posedge clk);
        end
    end

    // Low noise with two peaks in every detection
    function automatic logic [31:0] spectrum_word(int index);
        logic [31:0] word;
        word = $urandom & 32'h00FF_00FF;
        if (index == 16 * 5 + 7) word[15:0] = 16'hF000;
        if (index == 16 * 11 + 12) word[31:16] = 16'hC000;
        return word;
    endfunction

    // Spectrum memory: rows in request order, each word against a credit
    int credits = 0;
    int pending = 0;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gth_req_ready <= 1'b0;
            gth_rd_valid <= 1'b0;
            gth_rd_data <= 'x;
            credits = 0;
            pending = 0;
        end else begin
            gth_req_ready <= 1'b1;
            if (gth_req_valid && gth_req_ready) begin
                pending += 16;
            end
            if (gth_rd_credit) begin
                credits++;
            end
            if (pending > 0 && credits > 0 && ($urandom % 4) != 0) begin
                gth_rd_valid <= 1'b1;
                gth_rd_data <= spectrum_word(words % 256);
                pending--;
                credits--;
                words++;
            end else begin
                gth_rd_valid <= 1'b0;
                gth_rd_data <= 'x;
            end
        end
    end

    // Target records with random backpressure
    always @(posedge clk) begin
        tgt_ready <= ($urandom % 3) != 0;
        if (tgt_valid === 1'b1 && tgt_ready === 1'b1) begin
            records++;
        end
    end

    // AHB: idle with unknown address and data, then a few reads and a write
    task automatic ahb_access(logic [11:0] address, logic is_write, logic [31:0] data);
        @(posedge fclk);
        #0.5;
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = address;
        ahb_write = is_write;
        ahb_size = 3'd2;
        @(posedge fclk);
        #0.5;
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_addr = 'x;
        ahb_write = 1'bx;
        ahb_size = 'x;
        ahb_wdata = is_write ? data : 'x;
        @(posedge fclk);
        #0.5;
        ahb_wdata = 'x;
    endtask

    initial begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_addr = 'x;
        ahb_write = 1'bx;
        ahb_size = 'x;
        ahb_wdata = 'x;
        ahb_ready = 1'b1;
        wait (!fabric_in_reset);
        repeat (4) @(posedge fclk);
        ahb_access(12'h018, 1'b0, 'x);
        ahb_access(12'h00C, 1'b0, 'x);
        ahb_access(12'h004, 1'b1, 32'h1000_0021);
        ahb_access(12'h00C, 1'b0, 'x);
    end

    // Run, then judge
    initial begin
        if ($value$plusargs("cycles=%d", cycles)) begin
        end
        wait (!core_in_reset);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            if (cycle % 100 == 0) begin
                $display("four_state: cycle %0d, %0d words delivered, %0d records, %0d errors",
                         cycle, words, records, errors);
                $fflush();
            end
        end
        if (!core_checked || !fabric_checked) begin
            fail("an output group was never checked after reset");
        end
        $display("four_state: %0d cycles after reset, %0d words, %0d records", cycles, words, records);
        $fflush();
        if (errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
