// STATUS busy with a held target output
`timescale 1ns/1ps

module busy_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real FABRIC_PERIOD = 14.285;
  localparam real RESET_OUTPUT_DELAY = 0.2;
  localparam int SPECTRA_MAX = 64;
  localparam int SETS_MAX = 32;
  localparam int WORDS = 256;
  localparam int ROWS = 16;
  localparam int RECORDS_MAX = 4;

  // Spectrum 7 of tests/cases, four equal peaks and a plateau of two, gives
  // four records at the CFAR reset value
  localparam int SPECTRUM = 7;
  localparam int RECORDS = 4;
  localparam logic [15:0] BASE = 16'h1230;
  localparam logic [31:0] DESCRIPTOR = {9'h0a5, 7'h3c, BASE};

  // Register map and STATUS fields
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] DETECTIONS = 12'h010;
  localparam logic [11:0] TARGETS = 12'h014;
  localparam logic [31:0] CFAR_RESET = 32'h1000_0021;
  localparam int STATUS_BUSY = 9;
  localparam int STATUS_CORE_READY = 17;

  // Cycle counts: the hold before the first STATUS read, and a wait that
  // covers the status crossing (12 fclk cycles) after each record
  localparam int HOLD_CYCLES = 3000;
  localparam int SETTLE_CYCLES = 100;
  localparam int READY_READS = 50;

  logic clk = 0;
  logic fclk = 0;
  logic rst_n = 1;
  logic frst_n = 1;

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

  angle_cfar dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .gth_req_valid(gth_req_valid),
    .gth_req_addr (gth_req_addr),
    .gth_req_ready(gth_req_ready),
    .gth_rd_valid (gth_rd_valid),
    .gth_rd_data  (gth_rd_data),
    .gth_rd_credit(gth_rd_credit),
    .tgt_valid    (tgt_valid),
    .tgt_data     (tgt_data),
    .tgt_last     (tgt_last),
    .tgt_ready    (tgt_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  spectrum_memory memory (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_valid(gth_req_valid),
    .req_addr (gth_req_addr),
    .req_ready(gth_req_ready),
    .rd_valid (gth_rd_valid),
    .rd_data  (gth_rd_data),
    .credit   (gth_rd_credit)
  );

  descriptor_source source (
    .clk  (clk),
    .valid(desc_valid),
    .data (desc_data),
    .ready(desc_ready)
  );

  target_monitor sink (
    .clk  (clk),
    .rst_n(rst_n),
    .valid(tgt_valid),
    .data (tgt_data),
    .last (tgt_last),
    .ready(tgt_ready)
  );

  ahb_master ahb (
    .fclk    (fclk),
    .frst_n  (frst_n),
    .sel     (ahb_sel),
    .addr    (ahb_addr),
    .trans   (ahb_trans),
    .write   (ahb_write),
    .size    (ahb_size),
    .wdata   (ahb_wdata),
    .hready  (ahb_ready),
    .rdata   (ahb_rdata),
    .readyout(ahb_readyout),
    .resp    (ahb_resp)
  );

  // Clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fclk = ~fclk;
    end
  end

  // Test vectors
  logic [31:0] layout [4];
  logic [31:0] parameter_values [SETS_MAX];
  logic [31:0] spectra [SPECTRA_MAX * WORDS];
  logic [3:0]  counts [SPECTRA_MAX * SETS_MAX];
  logic [63:0] expected [SPECTRA_MAX * SETS_MAX * RECORDS_MAX];
  int set_count = 0;

  int errors = 0;
  longint cycle = 0;
  longint accepted_cycle = -1;
  int records_seen = 0;
  logic [63:0] record_data [RECORDS_MAX + 1];
  logic        record_last [RECORDS_MAX + 1];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int all_errors();
    return errors + memory.errors + sink.errors + ahb.errors;
  endfunction

  function automatic string status_text(logic [31:0] value);
    return $sformatf("%08h (queue_level %0d, busy %b, param_error %b, core_ready %b)",
                     value, value[8:0], value[STATUS_BUSY], value[16], value[STATUS_CORE_READY]);
  endfunction

  // Watch the ports on clk
  always @(posedge clk) begin
    cycle++;
    if (rst_n && desc_valid && desc_ready === 1'b1) begin
      if (accepted_cycle >= 0) fail($sformatf("second descriptor %08h accepted", desc_data));
      accepted_cycle = cycle;
      $display("busy_status: descriptor %08h accepted at %0.1f ns", desc_data, $realtime);
    end
    if (rst_n && tgt_valid === 1'b1 && tgt_ready === 1'b1) begin
      if (records_seen <= RECORDS_MAX) begin
        record_data[records_seen] = tgt_data;
        record_last[records_seen] = tgt_last;
      end
      records_seen++;
    end
  end

  // Load the vectors and check that the chosen case gives four records
  task automatic load_cases();
    $readmemh("tests/cases/layout.hex", layout);
    $readmemh("tests/cases/parameters.hex", parameter_values);
    $readmemh("tests/cases/spectra.hex", spectra);
    $readmemh("tests/cases/counts.hex", counts);
    $readmemh("tests/cases/expected.hex", expected);
    set_count = int'(layout[1]);
    if ($isunknown(layout[0]) || int'(layout[0]) <= SPECTRUM || set_count < 1 || set_count > SETS_MAX) begin
      fail("tests/cases is missing or malformed");
      return;
    end
    if (parameter_values[0] != CFAR_RESET) begin
      fail($sformatf("parameter set 0 is %08h, not the CFAR reset value", parameter_values[0]));
    end
    if (int'(counts[SPECTRUM * set_count]) != RECORDS) begin
      fail($sformatf("spectrum %0d gives %0d records at the CFAR reset value, not %0d", SPECTRUM,
                     counts[SPECTRUM * set_count], RECORDS));
    end
  endtask

  function automatic logic [63:0] expected_record(int index);
    logic [63:0] record;
    record = expected[SPECTRUM * set_count * RECORDS_MAX + index];
    return {DESCRIPTOR[31:23], DESCRIPTOR[22:16], record[47:0]};
  endfunction

  // Place the spectrum at BASE with the reset stride of 1
  task automatic place_spectrum();
    logic [31:0] row_words [16];
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < 16; w++) begin
        row_words[w] = spectra[SPECTRUM * WORDS + r * 16 + w];
      end
      memory.load_row(int'(BASE) + r, row_words);
    end
  endtask

  // Read STATUS and judge busy
  task automatic check_busy(bit busy, string moment);
    logic [31:0] value;
    ahb.read_word(STATUS, value);
    $display("busy_status: STATUS reads %s %s", status_text(value), moment);
    if (value[STATUS_BUSY] !== busy) begin
      fail($sformatf("STATUS busy is %b %s, expected %b (STATUS %08h, tgt_valid %b, %0d records sent)",
                     value[STATUS_BUSY], moment, busy, value, tgt_valid, records_seen));
    end
    if (value[STATUS_CORE_READY] !== 1'b1 || value[8:0] !== 9'd0) begin
      fail($sformatf("STATUS reads %08h %s, expected core_ready 1 and queue_level 0", value, moment));
    end
  endtask

  // Let exactly one record pass: ready rises one edge after the sink's hold
  // drops, and falls at the edge of the transfer
  task automatic send_one_record(int index);
    int sent_before;
    sent_before = records_seen;
    @(negedge clk);
    sink.hold = 0;
    @(posedge clk);
    @(negedge clk);
    sink.hold = 1;
    @(posedge clk);
    @(negedge clk);
    if (records_seen != sent_before + 1) begin
      fail($sformatf("%0d records passed for record %0d, expected one", records_seen - sent_before, index));
      return;
    end
    if (record_data[index] !== expected_record(index)) begin
      fail($sformatf("record %0d is %016h, expected %016h", index, record_data[index], expected_record(index)));
    end
    if (record_last[index] !== (index == RECORDS - 1)) begin
      fail($sformatf("record %0d has tgt_last %b", index, record_last[index]));
    end
  endtask

  initial begin
    logic [31:0] value;
    int reads;

    load_cases();
    place_spectrum();
    memory.latency = 0;
    sink.hold = 1;
    $display("busy_status: spectrum %0d at row %04h, %0d records expected, tgt_ready held low", SPECTRUM, BASE, RECORDS);

    // Reset both domains, then wait for core_ready
    #(RESET_OUTPUT_DELAY);
    rst_n = 0;
    frst_n = 0;
    repeat (8) @(posedge clk);
    #(RESET_OUTPUT_DELAY);
    rst_n = 1;
    @(posedge fclk);
    #(RESET_OUTPUT_DELAY);
    frst_n = 1;
    reads = 0;
    do begin
      ahb.read_word(STATUS, value);
      reads++;
    end while (value[STATUS_CORE_READY] !== 1'b1 && reads < READY_READS);
    if (value[STATUS_CORE_READY] !== 1'b1) begin
      fail($sformatf("core_ready not set after %0d STATUS reads, STATUS %08h", reads, value));
    end
    check_busy(0, "before the descriptor");

    // Offer the descriptor and hold the output for 3000 cycles
    source.push(DESCRIPTOR);
    while (accepted_cycle < 0 && cycle < 2000) @(posedge clk);
    if (accepted_cycle < 0) fail("descriptor not accepted");
    while (cycle < accepted_cycle + HOLD_CYCLES) @(posedge clk);
    $display("busy_status: %0d cycles after the descriptor, tgt_valid %b, %0d words gathered, %0d records sent",
             HOLD_CYCLES, tgt_valid, memory.words_sent, records_seen);
    if (memory.words_sent != WORDS) fail($sformatf("%0d words gathered, expected %0d", memory.words_sent, WORDS));
    if (tgt_valid !== 1'b1) fail("no record offered while tgt_ready is low");
    if (tgt_valid === 1'b1 && tgt_data !== expected_record(0)) begin
      fail($sformatf("first record offered is %016h, expected %016h", tgt_data, expected_record(0)));
    end
    if (records_seen != 0) fail($sformatf("%0d records sent while tgt_ready is low", records_seen));
    check_busy(1, $sformatf("%0d cycles after the descriptor, no record sent", HOLD_CYCLES));

    // Send the records one at a time, with busy set until the last is out
    for (int index = 0; index < RECORDS; index++) begin
      send_one_record(index);
      repeat (SETTLE_CYCLES) @(posedge clk);
      if (index < RECORDS - 1) begin
        if (tgt_valid !== 1'b1) fail($sformatf("no record offered after record %0d", index));
        check_busy(1, $sformatf("after record %0d of %0d", index + 1, RECORDS));
      end else begin
        if (tgt_valid !== 1'b0) fail("a record offered after the last one");
        check_busy(0, "after the last record");
      end
    end

    // Check the counters
    ahb.read_word(DETECTIONS, value);
    if (value != 32'd1) fail($sformatf("DETECTIONS reads %0d, expected 1", value));
    ahb.read_word(TARGETS, value);
    if (value != 32'(RECORDS)) fail($sformatf("TARGETS reads %0d, expected %0d", value, RECORDS));

    $display("busy_status: %0d records checked, errors %0d (bench %0d, memory %0d, sink %0d, AHB %0d)",
             records_seen, all_errors(), errors, memory.errors, sink.errors, ahb.errors);
    if (all_errors() == 0) begin
      $display("BUSY STATUS PASS");
    end else begin
      $display("BUSY STATUS FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog: the test did not end within 200 us");
    $display("BUSY STATUS FAIL");
    $finish;
  end

endmodule
