// Angle CFAR extractor testbench
`timescale 1ns/1ps

module angle_cfar_tb;

  localparam int SPECTRA_MAX = 64;
  localparam int SETS_MAX = 32;
  localparam int WORDS = 256;
  localparam int ROWS = 16;
  localparam int RECORDS_MAX = 4;
  localparam int DETECTIONS_MAX = 4096;
  localparam int CREDITS = 16;
  localparam int BANKS = 8;
  localparam int ERRORS_MAX = 20;
  localparam int WORKLOAD_COUNT = 48;
  localparam int WORKLOAD_SKIP = 8;
  localparam int LATE_COUNT = 24;
  localparam int LATE_SKIP = 6;
  localparam int SWEEP_STEPS = 30;
  localparam int STATUS_OFFSETS = 32;
  localparam int STATUS_READS = 12;
  localparam int REORDER_COUNT = 200;
  localparam int REORDER_SLOTS = 128;
  localparam int REORDER_QUIET = 3000;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CFAR = 12'h004;
  localparam logic [11:0] STRIDE = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] DETECTIONS = 12'h010;
  localparam logic [11:0] TARGETS = 12'h014;
  localparam logic [11:0] ID = 12'h018;
  localparam logic [31:0] CFAR_RESET = 32'h1000_0021;
  localparam logic [31:0] CFAR_FIELDS = 32'hffff_0073;
  localparam logic [31:0] ID_VALUE = 32'h4143_0100;
  localparam int STATUS_BUSY = 9;
  localparam int STATUS_PARAM_ERROR = 16;
  localparam int STATUS_CORE_READY = 17;
  localparam logic [31:0] STATUS_CORE_FIELDS = 32'h0002_03ff;
  localparam int SNAPSHOT_FCLK = 12;
  localparam int CORE_RESET_EDGES = 3;
  localparam real RESET_OUTPUT_DELAY = 0.2;

  // Catalogue flags
  localparam int ROBUST = 8;
  localparam int WORKLOAD = 9;
  localparam int DIRECTED = 10;

  // Clocks
  real clk_period = 7.142;
  real fclk_period = 14.285;
  logic clk = 0;
  logic fclk = 0;
  logic rst_n = 1;
  logic frst_n = 1;

  // Ports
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

  // Generate the clocks, fclk with a phase drawn from the seed

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns from +period_ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    #((phase_seed * 7919 % 14000) / 1000.0 + 0.001);
    forever begin
      #(fclk_period / 2.0);
      fclk = ~fclk;
    end
  end

  // Test vectors from tests/cases
  logic [31:0] layout [4];
  logic [31:0] parameter_values [SETS_MAX];
  logic [31:0] random_pool [SETS_MAX];
  logic [31:0] catalogue [SPECTRA_MAX];
  logic [31:0] spectra [SPECTRA_MAX * WORDS];
  logic [3:0]  counts [SPECTRA_MAX * SETS_MAX];
  logic [63:0] expected [SPECTRA_MAX * SETS_MAX * RECORDS_MAX];
  int spectrum_count = 0;
  int set_count = 0;
  int workload_set = 0;
  int pool_count = 0;

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  int edges_since_release = 0;
  bit core_in_reset = 1;
  bit power_on = 1;
  realtime core_left_reset_at = 0;

  // Fabric register shadow
  logic [31:0] cfar_register = CFAR_RESET;
  logic [15:0] stride_register = 16'd1;
  bit          enable_register = 1;
  bit          param_error = 0;
  realtime     enable_off_after = 0;

  // Parameter epochs: the core holds one of the values whose window has opened
  logic [31:0] epoch_value [$];
  realtime     epoch_start [$];
  realtime     epoch_end [$];

  // Spectrum placement
  int base_of [SPECTRA_MAX];
  int spectrum_at_base [int];
  int placed_rows [$];

  // Detections since the last core reset
  logic [31:0] det_descriptor [DETECTIONS_MAX];
  int          det_spectrum [DETECTIONS_MAX];
  realtime     det_accepted_at [DETECTIONS_MAX];
  realtime     det_filled_at [DETECTIONS_MAX];
  logic [31:0] det_allowed [DETECTIONS_MAX];
  longint      det_requested_cycle [DETECTIONS_MAX];
  longint      det_done_cycle [DETECTIONS_MAX];
  int accepted_count = 0;
  int request_count = 0;
  int words_received = 0;
  int out_detection = 0;
  int out_record = 0;
  logic [31:0] out_candidates = 0;
  int records_received = 0;
  longint last_record_cycle = 0;

  // Totals over the run
  int total_detections = 0;
  int total_records = 0;
  int total_core_resets = 0;
  int total_fabric_resets = 0;
  int total_register_checks = 0;
  int full_queue_cycles = 0;
  int crossing_detections = 0;
  int full_queue_run = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int all_errors();
    return errors + memory.errors + sink.errors + ahb.errors;
  endfunction

  function automatic void finish_bench();
    int total;
    total = all_errors();
    $display("Summary of test %s, seed %0d", test_name, seed);
    $display("  detections checked      %0d", total_detections);
    $display("  target records checked  %0d", total_records);
    $display("  core resets             %0d", total_core_resets);
    $display("  fabric resets           %0d", total_fabric_resets);
    $display("  register checks         %0d", total_register_checks);
    $display("  AHB transfers           %0d", ahb.transfers);
    $display("  rows and words gathered %0d, %0d", memory.rows_accepted, memory.words_sent);
    $display("  cycles with queue full  %0d", full_queue_cycles);
    $display("  detections that met a parameter crossing  %0d", crossing_detections);
    $display("  core cycles             %0d", cycle);
    $display("  errors                  %0d (bench %0d, memory %0d, sink %0d, AHB %0d)",
             total, errors, memory.errors, sink.errors, ahb.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Watchdog, and a stop after too many errors
  realtime deadline = 2.0e6;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
        finish_bench();
      end
      if (all_errors() >= ERRORS_MAX) begin
        $display("Stopping after %0d errors", all_errors());
        finish_bench();
      end
    end
  end

  // Vector tables
  function automatic logic [63:0] expected_record(int spectrum, int set, int index);
    return expected[(spectrum * set_count + set) * RECORDS_MAX + index];
  endfunction

  function automatic int record_count(int spectrum, int set);
    return int'(counts[spectrum * set_count + set]);
  endfunction

  function automatic int set_of_value(logic [31:0] value);
    for (int p = 0; p < set_count; p++) begin
      if ((parameter_values[p] & CFAR_FIELDS) == (value & CFAR_FIELDS)) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic int pool_set(int index);
    return int'(random_pool[index]);
  endfunction

  function automatic bit flag(int spectrum, int bit_index);
    return catalogue[spectrum][bit_index];
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/layout.hex", layout);
    $readmemh("tests/cases/parameters.hex", parameter_values);
    $readmemh("tests/cases/random_pool.hex", random_pool);
    $readmemh("tests/cases/catalogue.hex", catalogue);
    $readmemh("tests/cases/spectra.hex", spectra);
    $readmemh("tests/cases/counts.hex", counts);
    $readmemh("tests/cases/expected.hex", expected);
    spectrum_count = int'(layout[0]);
    set_count = int'(layout[1]);
    workload_set = int'(layout[2]);
    pool_count = int'(layout[3]);
    if (spectrum_count < 1 || spectrum_count > SPECTRA_MAX || set_count < 1 || set_count > SETS_MAX
        || pool_count < 1 || $isunknown(layout[0])) begin
      fail("tests/cases is missing or malformed: run tests/gen_cases.py");
      deadline = 0;
    end
    if (parameter_values[0] != CFAR_RESET) begin
      fail("parameter set 0 is not the CFAR reset value");
    end
    $display("Loaded %0d spectra and %0d parameter sets from tests/cases", spectrum_count, set_count);
  endtask

  // Parameter epochs
  function automatic void open_epoch(logic [31:0] value, realtime start, realtime finish);
    epoch_value.push_back(value & CFAR_FIELDS);
    epoch_start.push_back(start);
    epoch_end.push_back(finish);
  endfunction

  // Parameter sets that a detection may have taken at its engine start
  function automatic logic [31:0] allowed_sets(realtime earliest, realtime latest);
    int settled;
    int set;
    logic [31:0] mask;
    settled = 0;
    for (int e = 0; e < epoch_value.size(); e++) begin
      if (epoch_end[e] <= earliest) begin
        settled = e;
      end
    end
    mask = 0;
    for (int e = settled; e < epoch_value.size(); e++) begin
      if (epoch_start[e] <= latest) begin
        set = set_of_value(epoch_value[e]);
        if (set < 0) begin
          fail($sformatf("CFAR value %08h has no expected records", epoch_value[e]));
        end else begin
          mask[set] = 1;
        end
      end
    end
    return mask;
  endfunction

  function automatic string set_list(logic [31:0] mask);
    string text;
    text = "";
    for (int p = 0; p < set_count; p++) begin
      if (mask[p]) begin
        text = {text, $sformatf(" %0d (%08h)", p, parameter_values[p])};
      end
    end
    return text;
  endfunction

  // Spectrum placement in the memory
  function automatic int row_address(int base, int row, int stride);
    return (base + row * stride) & 16'hffff;
  endfunction

  // Place the spectra from one process, so that the loops exist once
  int placement_stride = 1;
  int placement_requested = 0;
  int placement_done = 0;

  always begin
    wait (placement_requested != placement_done);
    lay_out_spectra(placement_stride);
    placement_done = placement_requested;
  end

  task automatic place_spectra(int stride);
    placement_stride = stride;
    placement_requested++;
    wait (placement_done == placement_requested);
  endtask

  function automatic void lay_out_spectra(int stride);
    logic [31:0] row_words [16];
    int base;
    bit free;
    foreach (placed_rows[i]) begin
      memory.clear_row(placed_rows[i]);
    end
    placed_rows.delete();
    spectrum_at_base.delete();
    for (int s = 0; s < spectrum_count; s++) begin
      for (int attempt = 0; attempt < 1000; attempt++) begin
        base = $urandom_range(65535);
        free = !spectrum_at_base.exists(base);
        for (int r = 0; r < ROWS; r++) begin
          if (memory.placed[row_address(base, r, stride)]) begin
            free = 0;
          end
          for (int q = 0; q < r; q++) begin
            if (row_address(base, q, stride) == row_address(base, r, stride)) begin
              free = 0;
            end
          end
        end
        if (free) begin
          break;
        end
      end
      if (!free) begin
        fail($sformatf("no room for spectrum %0d at stride %0d", s, stride));
        return;
      end
      base_of[s] = base;
      spectrum_at_base[base] = s;
      for (int r = 0; r < ROWS; r++) begin
        for (int w = 0; w < 16; w++) begin
          row_words[w] = spectra[s * WORDS + r * 16 + w];
        end
        memory.load_row(row_address(base, r, stride), row_words);
        placed_rows.push_back(row_address(base, r, stride));
      end
    end
  endfunction

  // Queue one detection of a spectrum
  function automatic void offer(int spectrum);
    logic [8:0] range_index;
    logic [6:0] doppler_index;
    range_index = 9'($urandom());
    doppler_index = 7'($urandom());
    source.push({range_index, doppler_index, 16'(base_of[spectrum])});
  endfunction

  function automatic int pick_spectrum(int flag_index);
    int s;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      s = $urandom_range(spectrum_count - 1);
      if (flag(s, flag_index)) begin
        return s;
      end
    end
    fail($sformatf("no spectrum has catalogue flag %0d", flag_index));
    return 0;
  endfunction

  // Record checking
  function automatic logic [63:0] with_indices(logic [63:0] record, logic [31:0] descriptor);
    return {descriptor[31:23], descriptor[22:16], record[47:0]};
  endfunction

  function automatic bit may_be_empty(int detection);
    for (int p = 0; p < set_count; p++) begin
      if (det_allowed[detection][p] && record_count(det_spectrum[detection], p) == 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void complete_detection();
    det_done_cycle[out_detection] = cycle;
    out_detection++;
    out_record = 0;
    total_detections++;
    if (total_detections % 50 == 0) begin
      $display("  %0.1f ns: %0d detections and %0d records checked", $realtime, total_detections, total_records);
    end
  endfunction

  function automatic void take_record(logic [63:0] data, logic last);
    int s;
    logic [31:0] match;
    logic [31:0] ends_here;
    logic [63:0] expected_data;
    records_received++;
    last_record_cycle = cycle;
    for (int skip = 0; skip < DETECTIONS_MAX; skip++) begin
      if (out_detection >= accepted_count) begin
        fail($sformatf("record %016h last %b with no detection outstanding", data, last));
        return;
      end
      if ((out_detection + 1) * WORDS > words_received) begin
        fail($sformatf("record %016h for detection %0d before its spectrum was gathered", data, out_detection));
        return;
      end
      s = det_spectrum[out_detection];
      if (out_record == 0) begin
        out_candidates = det_allowed[out_detection];
      end
      match = 0;
      ends_here = 0;
      for (int p = 0; p < set_count; p++) begin
        if (out_candidates[p] && record_count(s, p) > out_record
            && with_indices(expected_record(s, p, out_record), det_descriptor[out_detection]) == data) begin
          match[p] = 1;
          ends_here[p] = record_count(s, p) == out_record + 1;
        end
      end
      if (match == 0 && out_record == 0 && may_be_empty(out_detection)) begin
        complete_detection();
        continue;
      end
      if (match == 0) begin
        expected_data = 0;
        for (int p = set_count - 1; p >= 0; p--) begin
          if (out_candidates[p] && record_count(s, p) > out_record) begin
            expected_data = with_indices(expected_record(s, p, out_record), det_descriptor[out_detection]);
          end
        end
        fail($sformatf("detection %0d (descriptor %08h, spectrum %0d, parameter sets%s) record %0d: got %016h last %b, expected %016h",
                       out_detection, det_descriptor[out_detection], s, set_list(out_candidates), out_record,
                       data, last, expected_data));
        if (last) begin
          complete_detection();
        end else begin
          out_record++;
        end
        return;
      end
      total_records++;
      if (last) begin
        if ((match & ends_here) == 0) begin
          fail($sformatf("detection %0d (spectrum %0d) record %0d: tgt_last set, but more records are expected",
                         out_detection, s, out_record));
        end
        complete_detection();
      end else begin
        if ((match & ~ends_here) == 0) begin
          fail($sformatf("detection %0d (spectrum %0d) record %0d: tgt_last missing on the last record",
                         out_detection, s, out_record));
        end
        out_candidates = match & ~ends_here;
        if (out_candidates == 0) begin
          out_candidates = match;
        end
        out_record++;
      end
      return;
    end
  endfunction

  // Port monitor on clk
  always @(posedge clk) begin
    int detection;
    int row;
    cycle++;
    if (!rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    core_in_reset = !rst_n || edges_since_release <= CORE_RESET_EDGES;
    if (rst_n && edges_since_release == CORE_RESET_EDGES) begin
      core_left_reset_at = $realtime;
    end

    // Check the outputs during the core reset. From a random start state a reset net behind the
    // synchroniser can start low, so a register sees no negedge and clears only at the first
    // clk edge; the first edge after the power-on reset is therefore not judged.
    if (power_on && !rst_n) begin
      power_on = 0;
    end else if (core_in_reset) begin
      if (desc_ready !== 1'b0 || gth_req_valid !== 1'b0 || gth_rd_credit !== 1'b0 || tgt_valid !== 1'b0) begin
        fail($sformatf("core in reset, but desc_ready %b gth_req_valid %b gth_rd_credit %b tgt_valid %b",
                       desc_ready, gth_req_valid, gth_rd_credit, tgt_valid));
      end
    end else if ($isunknown({desc_ready, gth_req_valid, gth_rd_credit, tgt_valid})) begin
      fail("unknown value on desc_ready, gth_req_valid, gth_rd_credit or tgt_valid");
    end

    // Check that a disabled block takes no descriptor
    if (!core_in_reset && !enable_register && $realtime > enable_off_after && desc_ready === 1'b1) begin
      fail("desc_ready high while CTRL.enable has been 0 for longer than a register crossing");
    end
    if (desc_valid && desc_ready !== 1'b1) begin
      full_queue_cycles++;
      full_queue_run++;
    end else begin
      full_queue_run = 0;
    end

    // Accept a descriptor
    if (!core_in_reset && desc_valid && desc_ready === 1'b1) begin
      if (accepted_count >= DETECTIONS_MAX) begin
        fail("too many detections for the testbench tables");
      end else if (!spectrum_at_base.exists(int'(desc_data[15:0]))) begin
        fail($sformatf("descriptor %08h names no placed spectrum", desc_data));
      end else begin
        det_descriptor[accepted_count] = desc_data;
        det_spectrum[accepted_count] = spectrum_at_base[int'(desc_data[15:0])];
        det_accepted_at[accepted_count] = $realtime;
        det_allowed[accepted_count] = 0;
        accepted_count++;
      end
    end

    // Check each row request against its descriptor
    if (!core_in_reset && gth_req_valid === 1'b1 && gth_req_ready) begin
      detection = request_count / ROWS;
      row = request_count % ROWS;
      if (detection >= accepted_count) begin
        fail($sformatf("row request %04h for detection %0d, which is not accepted yet", gth_req_addr, detection));
      end else begin
        if (int'(gth_req_addr) != row_address(int'(det_descriptor[detection][15:0]), row, int'(stride_register))) begin
          fail($sformatf("detection %0d row %0d requested at %04h, expected %04h (base %04h, stride %0d)",
                         detection, row, gth_req_addr,
                         row_address(int'(det_descriptor[detection][15:0]), row, int'(stride_register)),
                         det_descriptor[detection][15:0], stride_register));
        end
        if (row == 0) begin
          det_requested_cycle[detection] = cycle;
        end
      end
      request_count++;
    end

    // Bound the engine start of a detection: after its descriptor, after the bank of the
    // detection eight before it has filled (four engines of two banks), and before its first
    // word reaches the engine five edges after the port
    if (!core_in_reset && gth_rd_valid === 1'b1) begin
      detection = words_received / WORDS;
      if (words_received % WORDS == WORDS - 1 && detection < accepted_count) begin
        det_filled_at[detection] = $realtime;
      end
      if (words_received % WORDS == 0 && detection < accepted_count) begin
        det_allowed[detection] = allowed_sets(
            detection >= BANKS && det_filled_at[detection - BANKS] > det_accepted_at[detection]
                ? det_filled_at[detection - BANKS] : det_accepted_at[detection],
            $realtime + 5 * clk_period);
        if (!$onehot0(det_allowed[detection])) begin
          crossing_detections++;
        end
      end
      words_received++;
    end
    if (!core_in_reset && tgt_valid === 1'b1 && tgt_ready) begin
      take_record(tgt_data, tgt_last);
    end
  end

  // Clear the detections that a core reset drops
  function automatic void forget_detections();
    accepted_count = 0;
    request_count = 0;
    words_received = 0;
    out_detection = 0;
    out_record = 0;
    records_received = 0;
  endfunction

  // Register access with the fabric shadow
  function automatic logic [31:0] byte_mask(logic [11:0] address, logic [2:0] size);
    case (size)
      3'd0: return 32'hff << (8 * address[1:0]);
      3'd1: return 32'hffff << (16 * address[1]);
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // Serve every AHB access from one process
  localparam int BUS_READ = 0;
  localparam int BUS_WRITE = 1;
  localparam int BUS_WRITE_READ = 2;
  int          bus_kind = BUS_READ;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_value = '0;
  logic [2:0]  bus_size = 3'd2;
  logic [31:0] bus_result = '0;
  int          bus_requested = 0;
  int          bus_served = 0;
  bit          bus_claimed = 0;

  always begin
    wait (bus_requested != bus_served);
    case (bus_kind)
      BUS_READ: ahb.read_word(bus_address, bus_result);
      BUS_WRITE: ahb.write_word(bus_address, bus_value, bus_size);
      default: ahb.write_read_now(bus_address, bus_value, bus_result);
    endcase
    bus_served = bus_requested;
  end

  task automatic bus(int kind, logic [11:0] address, logic [31:0] value, logic [2:0] size,
                     output logic [31:0] result);
    while (bus_claimed) begin
      @(posedge fclk);
    end
    bus_claimed = 1;
    bus_kind = kind;
    bus_address = address;
    bus_value = value;
    bus_size = size;
    bus_requested++;
    wait (bus_served == bus_requested);
    result = bus_result;
    bus_claimed = 0;
  endtask

  task automatic wait_bus_free();
    while (bus_claimed) begin
      @(posedge fclk);
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [2:0] size = 3'd2);
    realtime started;
    logic [31:0] unused;
    started = $realtime;
    bus(BUS_WRITE, address, value, size, unused);
    shadow_write(address, value, size, started);
  endtask

  // Write and read back in consecutive transfers, from the last fclk edge
  task automatic reg_write_read(logic [11:0] address, logic [31:0] value, output logic [31:0] readback);
    realtime started;
    started = $realtime;
    bus(BUS_WRITE_READ, address, value, 3'd2, readback);
    shadow_write(address, value, 3'd2, started);
  endtask

  function automatic void shadow_write(logic [11:0] address, logic [31:0] value, logic [2:0] size, realtime started);
    logic [31:0] mask;
    logic [31:0] merged;
    mask = byte_mask(address, size);
    case (address & 12'hffc)
      CTRL: begin
        merged = (32'(enable_register) & ~mask) | (value & mask);
        if (enable_register && !merged[0]) begin
          enable_off_after = $realtime + SNAPSHOT_FCLK * fclk_period;
        end
        enable_register = merged[0];
      end
      CFAR: begin
        merged = (cfar_register & ~mask) | (value & mask);
        if (merged[1:0] > 2 || merged[6:4] == 0 || merged[6:4] > 4 || merged[1:0] + merged[6:4] > 4) begin
          param_error = 1;
        end else begin
          cfar_register = merged & CFAR_FIELDS;
          open_epoch(cfar_register, started, $realtime + SNAPSHOT_FCLK * fclk_period);
        end
      end
      STRIDE: begin
        merged = (32'(stride_register) & ~mask) | (value & mask);
        stride_register = merged[15:0];
      end
      STATUS: begin
        if (mask[STATUS_PARAM_ERROR] && value[STATUS_PARAM_ERROR]) begin
          param_error = 0;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bus(BUS_READ, address, 32'd0, 3'd2, value);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    total_register_checks++;
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic expect_shadow(string what);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      case (i)
        0: begin
          address = CTRL;
          mask = 32'hffff_ffff;
          value = 32'(enable_register);
        end
        1: begin
          address = CFAR;
          mask = 32'hffff_ffff;
          value = cfar_register;
        end
        2: begin
          address = STRIDE;
          mask = 32'hffff_ffff;
          value = 32'(stride_register);
        end
        default: begin
          address = STATUS;
          mask = ~STATUS_CORE_FIELDS;
          value = 32'(param_error) << STATUS_PARAM_ERROR;
        end
      endcase
      expect_register(address, mask, value, what);
    end
  endtask

  // Check the core fields of one STATUS read against each other
  function automatic void check_status(logic [31:0] status, string what);
    if (status[8:0] > 256) begin
      fail($sformatf("%s: STATUS reads %08h, queue_level %0d is more than 256", what, status, status[8:0]));
    end
    if (status[8:0] != 0 && !status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS reads %08h, busy 0 with queue_level %0d", what, status, status[8:0]));
    end
  endfunction

  task automatic wait_core_ready(string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(STATUS, status);
      check_status(status, what);
      if (status[STATUS_CORE_READY]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.core_ready never rose", what));
  endtask

  // Wait until the last parameter write has reached the core
  task automatic settle();
    realtime settled_at;
    settled_at = 0;
    foreach (epoch_end[e]) begin
      if (epoch_end[e] > settled_at) begin
        settled_at = epoch_end[e];
      end
    end
    if (enable_off_after > settled_at) begin
      settled_at = enable_off_after;
    end
    while ($realtime <= settled_at + clk_period) begin
      @(posedge clk);
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_n = 0;
    total_core_resets++;
    forget_detections();
    epoch_value.delete();
    epoch_start.delete();
    epoch_end.delete();
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    open_epoch(cfar_register, $realtime,
               $realtime + CORE_RESET_EDGES * clk_period + SNAPSHOT_FCLK * fclk_period);
  endtask

  task automatic fabric_reset_assert();
    frst_n = 0;
    total_fabric_resets++;
    cfar_register = CFAR_RESET;
    stride_register = 16'd1;
    param_error = 0;
    if (!enable_register) begin
      enable_off_after = $realtime;
    end
    enable_register = 1;
    open_epoch(CFAR_RESET, $realtime, $realtime + 1.0e9);
  endtask

  // Release frst_n just after an fclk edge, as the SoC's reset register does
  task automatic fabric_reset_release();
    #(RESET_OUTPUT_DELAY);
    frst_n = 1;
    foreach (epoch_end[e]) begin
      if (epoch_end[e] > 1.0e8) begin
        epoch_end[e] = $realtime + SNAPSHOT_FCLK * fclk_period;
      end
    end
  endtask

  task automatic core_reset_pulse(int cycles, int memory_release);
    @(posedge clk);
    #(clk_period * 0.1);
    memory.release_cycles = memory_release;
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.1);
    core_reset_release();
  endtask

  // Hold frst_n low for at least the given cycles, releasing on an fclk edge
  task automatic fabric_reset_hold(int cycles);
    realtime asserted;
    asserted = $realtime;
    fabric_reset_assert();
    @(posedge fclk);
    while ($realtime < asserted + cycles * fclk_period - 0.001) begin
      @(posedge fclk);
    end
    fabric_reset_release();
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge fclk);
    #(fclk_period * 0.1);
    fabric_reset_hold(cycles);
  endtask

  // Bring the block up from power-on, asserting both resets by an edge so that they act at once
  task automatic start(int core_cycles, int fabric_cycles, int memory_release);
    memory.release_cycles = memory_release;
    #(RESET_OUTPUT_DELAY);
    rst_n = 0;
    frst_n = 0;
    total_core_resets++;
    total_fabric_resets++;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(clk_period * 0.1);
        core_reset_release();
      end
      begin
        repeat (fabric_cycles) @(posedge fclk);
        #(RESET_OUTPUT_DELAY);
        frst_n = 1;
      end
    join
    $asserton;
    wait_core_ready("power-on reset");
  endtask

  // Wait until every accepted detection is out and the counters agree
  task automatic drain(string what, int timeout_cycles = 60000);
    longint started;
    logic [31:0] detections;
    logic [31:0] targets;
    logic [31:0] status;
    bit agreed;
    detections = 0;
    targets = 0;
    started = cycle;
    while (source.backlog() > 0 || request_count < accepted_count * ROWS) begin
      @(posedge clk);
      if (cycle - started > timeout_cycles) begin
        fail($sformatf("%s: %0d descriptors still waiting and %0d of %0d rows requested after %0d cycles",
                       what, source.backlog(), request_count, accepted_count * ROWS, timeout_cycles));
        return;
      end
    end
    agreed = 0;
    while (!agreed) begin
      repeat (64) @(posedge clk);
      if (cycle - started > timeout_cycles) begin
        fail($sformatf("%s: detection %0d of %0d not complete after %0d cycles (DETECTIONS reads %0d, TARGETS %0d, records %0d)",
                       what, out_detection, accepted_count, timeout_cycles, detections, targets, records_received));
        return;
      end
      reg_read(DETECTIONS, detections);
      reg_read(TARGETS, targets);
      reg_read(STATUS, status);
      check_status(status, what);
      agreed = detections == 32'(accepted_count) && targets == 32'(records_received)
               && cycle - last_record_cycle > 200;
    end

    // Close the detections that sent nothing
    while (out_detection < accepted_count) begin
      if (out_record != 0 || !may_be_empty(out_detection)) begin
        fail($sformatf("%s: detection %0d (spectrum %0d, parameter sets%s) sent %0d records, fewer than expected",
                       what, out_detection, det_spectrum[out_detection], set_list(det_allowed[out_detection]),
                       out_record));
      end
      complete_detection();
    end

    // Check the memory and the status
    if (!memory.idle() || memory.credits != CREDITS) begin
      fail($sformatf("%s: memory idle %0b with %0d credits, expected idle with %0d",
                     what, memory.idle(), memory.credits, CREDITS));
    end
    reg_read(STATUS, status);
    total_register_checks++;
    if (status[8:0] != 0 || status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS reads %08h with the block idle, expected queue_level 0 and busy 0", what, status));
    end
    $display("  %0.1f ns: %s drained, %0d detections and %0d records since the core reset",
             $realtime, what, accepted_count, records_received);
  endtask

  // Fit the cycles per detection over a steady run of completions, so that one late detection does not tilt it
  function automatic real cycles_per_detection(int first, int last, bit at_output);
    real mean_index;
    real mean_cycle;
    real covariance;
    real variance;
    real value;
    mean_index = 0;
    mean_cycle = 0;
    for (int d = first; d <= last; d++) begin
      value = at_output ? real'(det_done_cycle[d]) : real'(det_requested_cycle[d]);
      mean_index += real'(d);
      mean_cycle += value;
    end
    mean_index /= real'(last - first + 1);
    mean_cycle /= real'(last - first + 1);
    covariance = 0;
    variance = 0;
    for (int d = first; d <= last; d++) begin
      value = at_output ? real'(det_done_cycle[d]) : real'(det_requested_cycle[d]);
      covariance += (real'(d) - mean_index) * (value - mean_cycle);
      variance += (real'(d) - mean_index) * (real'(d) - mean_index);
    end
    return covariance / variance;
  endfunction

  // Bench settings for a quiet, full-rate block
  function automatic void quiet_traffic();
    memory.latency = 2;
    memory.stall_percent = 0;
    memory.long_stall_per_10000 = 0;
    memory.gap_percent = 0;
    sink.stall_percent = 0;
    sink.long_stall_per_10000 = 0;
    sink.hold = 0;
    source.gap_percent = 0;
  endfunction

  function automatic void random_traffic();
    memory.latency = $urandom_range(1, 6);
    memory.stall_percent = $urandom_range(0, 30);
    memory.long_stall_per_10000 = $urandom_range(0, 5);
    memory.long_stall_cycles = $urandom_range(100, 600);
    memory.gap_percent = $urandom_range(0, 20);
    sink.stall_percent = $urandom_range(0, 60);
    sink.long_stall_per_10000 = $urandom_range(1, 3);
    sink.long_stall_cycles = $urandom_range(200, 2000);
    source.gap_percent = $urandom_range(0, 80);
    $display("Traffic: memory latency %0d, stalls %0d%%, long %0d/10000, gaps %0d%%; sink stalls %0d%%, long %0d/10000 of %0d; source gaps %0d%%",
             memory.latency, memory.stall_percent, memory.long_stall_per_10000, memory.gap_percent,
             sink.stall_percent, sink.long_stall_per_10000, sink.long_stall_cycles, source.gap_percent);
  endfunction

  // Parameter set whose records for one spectrum differ from another set's
  function automatic int differing_spectrum(int first, int second);
    int s;
    bit differs;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      s = pick_spectrum(ROBUST);
      differs = record_count(s, first) != record_count(s, second);
      for (int i = 0; i < RECORDS_MAX; i++) begin
        if (expected_record(s, first, i) != expected_record(s, second, i)) begin
          differs = 1;
        end
      end
      if (differs) begin
        return s;
      end
    end
    return pick_spectrum(ROBUST);
  endfunction

  function automatic int other_pool_set(int current);
    int set;
    for (int attempt = 0; attempt < 100; attempt++) begin
      set = pool_set($urandom_range(pool_count - 1));
      if (set != current) begin
        return set;
      end
    end
    return current;
  endfunction

  // Sustained workload at K = 4
  task automatic test_workload();
    real per_detection;
    real gather_rate;
    start(8, 4, 2);
    quiet_traffic();
    place_spectra(1);
    reg_write(CFAR, parameter_values[workload_set]);
    settle();
    $display("Workload: %0d detections at CFAR %08h, memory one word per cycle", WORKLOAD_COUNT, parameter_values[workload_set]);
    for (int i = 0; i < WORKLOAD_COUNT; i++) begin
      offer(pick_spectrum(WORKLOAD));
    end
    drain("workload", 40000);
    per_detection = cycles_per_detection(WORKLOAD_SKIP, WORKLOAD_COUNT - 1, 1);
    gather_rate = cycles_per_detection(WORKLOAD_SKIP, WORKLOAD_COUNT - 1, 0);
    $display("Workload: %0.1f core cycles per detection at the output, %0.1f at the row requests",
             per_detection, gather_rate);
    $display("FIGURE cycles_per_cell %0.1f", per_detection);
    if (per_detection > 260.0) begin
      fail($sformatf("workload takes %0.1f cycles per detection, more than 260", per_detection));
    end
  endtask

  // Register behaviour over AHB
  task automatic test_registers();
    logic [31:0] data;
    int set;
    start(4, 2, $urandom_range(8));
    quiet_traffic();

    $display("Registers: reset values");
    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(CTRL, 32'hffff_ffff, 32'h1, "CTRL reset value");
    expect_register(CFAR, 32'hffff_ffff, CFAR_RESET, "CFAR reset value");
    expect_register(STRIDE, 32'hffff_ffff, 32'h1, "STRIDE reset value");
    expect_register(STATUS, 32'hffff_ffff, 32'h0002_0000, "STATUS after reset");
    expect_register(DETECTIONS, 32'hffff_ffff, 0, "DETECTIONS after reset");
    expect_register(TARGETS, 32'hffff_ffff, 0, "TARGETS after reset");

    $display("Registers: unused offsets and read-only registers");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] unused;
      unused = i == 0 ? 12'h01c : i == 1 ? 12'h020 : i == 2 ? 12'h100 : i == 3 ? 12'h7fc : 12'hffc;
      reg_write(unused, 32'hffff_ffff);
      expect_register(unused, 32'hffff_ffff, 0, "unused offset");
    end
    reg_write(ID, 32'h0);
    reg_write(DETECTIONS, 32'h1234);
    reg_write(TARGETS, 32'h5678);
    expect_register(ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_register(DETECTIONS, 32'hffff_ffff, 0, "DETECTIONS after a write");
    expect_register(TARGETS, 32'hffff_ffff, 0, "TARGETS after a write");
    expect_shadow("after writes to read-only and unused offsets");

    $display("Registers: legal and illegal CFAR writes");
    for (int guard = 0; guard < 4; guard++) begin
      for (int train = 0; train < 8; train++) begin
        reg_write(CFAR, {16'($urandom()), 9'd0, 3'(train), 2'd0, 2'(guard)});
        expect_shadow($sformatf("CFAR write of guard %0d train %0d", guard, train));
        if (param_error) begin
          reg_write(STATUS, 32'h0);
          expect_shadow("STATUS write of 0 leaves param_error");
          reg_write(STATUS, 32'hffff_ffff & ~(32'h1 << STATUS_PARAM_ERROR));
          expect_shadow("STATUS write without bit 16 leaves param_error");
          reg_write(STATUS, 32'h1 << STATUS_PARAM_ERROR);
          expect_shadow("param_error cleared by writing 1");
        end
      end
    end

    $display("Registers: byte and halfword writes");
    reg_write(STRIDE, 32'h0000_0034, 3'd0);
    expect_shadow("STRIDE byte 0");
    reg_write(STRIDE + 12'd1, 32'h0000_1200, 3'd0);
    expect_shadow("STRIDE byte 1");
    reg_write(STRIDE + 12'd2, 32'hffff_0000, 3'd1);
    expect_shadow("STRIDE upper halfword");
    reg_write(STRIDE, 32'h0000_0101, 3'd1);
    expect_shadow("STRIDE lower halfword");
    reg_write(CFAR + 12'd2, 32'h00ab_0000, 3'd0);
    expect_shadow("CFAR byte 2");
    reg_write(CFAR + 12'd3, 32'h7f00_0000, 3'd0);
    expect_shadow("CFAR byte 3");
    reg_write(CFAR + 12'd2, 32'h0123_0000, 3'd1);
    expect_shadow("CFAR upper halfword");
    reg_write(CFAR, 32'h0000_0003, 3'd0);
    expect_shadow("CFAR byte 0 with guard 3");
    reg_write(CFAR, 32'h0000_0012, 3'd0);
    expect_shadow("CFAR byte 0 with guard 2 train 1");
    reg_write(CFAR + 12'd1, 32'h0000_ff00, 3'd0);
    expect_shadow("CFAR byte 1");
    reg_write(STATUS + 12'd2, 32'h0001_0000, 3'd0);
    expect_shadow("STATUS byte 2 clears param_error");
    reg_write(CTRL, 32'h0000_0000, 3'd0);
    expect_shadow("CTRL byte 0");
    reg_write(CTRL + 12'd1, 32'h0000_ff00, 3'd0);
    expect_shadow("CTRL byte 1");
    reg_write(CTRL, 32'h0000_0001);
    expect_shadow("CTRL enable");

    $display("Registers: write and read back in consecutive transfers");
    @(posedge fclk);
    reg_write_read(STRIDE, 32'h0000_0001, data);
    total_register_checks++;
    if (data[15:0] != 16'd1) begin
      fail($sformatf("STRIDE read in the transfer after its write gives %08h, expected 00000001", data));
    end

    $display("Registers: parameters written by halfwords reach the engines");
    place_spectra(1);
    for (int round = 0; round < 3; round++) begin
      set = other_pool_set(set_of_value(cfar_register));
      reg_write(CFAR + 12'd2, parameter_values[set], 3'd1);
      reg_write(CFAR, parameter_values[set], 3'd1);
      expect_shadow("CFAR written by halfwords");
      settle();
      for (int i = 0; i < 4; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      drain($sformatf("halfword parameters, set %0d", set));
    end
    expect_register(DETECTIONS, 32'hffff_ffff, 32'(accepted_count), "DETECTIONS after traffic");
    expect_register(TARGETS, 32'hffff_ffff, 32'(records_received), "TARGETS after traffic");

    $display("Registers: STATUS around a lone descriptor, offered %0d cycle offsets after a core reset", STATUS_OFFSETS);
    status_sweep();
  endtask

  // A lone descriptor in an idle block is queued for about one cycle before
  // dispatch. A core reset restarts the status crossing at a fixed point, so
  // stepping the offer by one cycle after each reset moves it across every
  // phase of the crossing, and some STATUS snapshot holds it queued.
  task automatic status_sweep();
    logic [31:0] status;
    int queued_reads;
    queued_reads = 0;
    for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
      core_reset_pulse(4, $urandom_range(8));
      source.flush();
      while (desc_ready !== 1'b1) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      #(clk_period * 0.1);
      offer(pick_spectrum(ROBUST));

      // Read STATUS until the detection has surely been dispatched
      for (int read = 0; read < STATUS_READS; read++) begin
        reg_read(STATUS, status);
        total_register_checks++;
        check_status(status, $sformatf("lone descriptor at offset %0d", offset));
        if (status[8:0] != 0) begin
          queued_reads++;
        end
      end
    end
    $display("Registers: %0d STATUS reads saw the lone descriptor queued", queued_reads);
    if (queued_reads == 0) begin
      fail("no STATUS read saw a lone descriptor queued, so busy went unchecked against queue_level");
    end

    // Leave the block working after the sweep
    core_reset_pulse(4, $urandom_range(8));
    source.flush();
    wait_core_ready("after the STATUS sweep");
    settle();
    for (int i = 0; i < 3; i++) begin
      offer(pick_spectrum(ROBUST));
    end
    drain("after the STATUS sweep");
  endtask

  // Every reorder slot filled behind a held sink, then sent at full rate so
  // that the head slot wraps
  task automatic test_reorder();
    int set;
    int requests;
    int dispatched;
    longint quiet_since;
    logic [31:0] status;
    start(4, 2, $urandom_range(8));
    quiet_traffic();
    place_spectra(1);
    set = pool_set($urandom_range(pool_count - 1));
    reg_write(CFAR, parameter_values[set]);
    expect_shadow("reorder setup");
    settle();

    // Queue more detections than there are slots, with the sink held
    $display("Reorder: %0d descriptors against a held sink, CFAR %08h", REORDER_COUNT, cfar_register);
    sink.hold = 1;
    for (int i = 0; i < REORDER_COUNT; i++) begin
      offer($urandom_range(spectrum_count - 1));
    end

    // Wait until the row requests stop
    requests = request_count;
    quiet_since = cycle;
    while (cycle - quiet_since < REORDER_QUIET) begin
      @(posedge clk);
      if (request_count != requests) begin
        requests = request_count;
        quiet_since = cycle;
      end
    end
    dispatched = request_count / ROWS;
    reg_read(STATUS, status);
    total_register_checks++;
    check_status(status, "reorder buffer full");
    $display("Reorder: %0d accepted, %0d dispatched, %0d records out, STATUS %08h", accepted_count, dispatched,
             records_received, status);
    if (source.backlog() != 0 || accepted_count != REORDER_COUNT) begin
      fail($sformatf("reorder buffer full: %0d of %0d descriptors accepted, the queue has room for all",
                     accepted_count, REORDER_COUNT));
    end
    if (request_count % ROWS != 0 || dispatched < REORDER_SLOTS || dispatched >= REORDER_COUNT) begin
      fail($sformatf("reorder buffer full: %0d rows requested, expected the rows of at least %0d and fewer than %0d detections",
                     request_count, REORDER_SLOTS, REORDER_COUNT));
    end
    if (status[8:0] != 9'(accepted_count - dispatched) || !status[STATUS_BUSY]) begin
      fail($sformatf("reorder buffer full: STATUS reads %08h, expected queue_level %0d and busy 1",
                     status, accepted_count - dispatched));
    end

    // Send everything at full rate
    sink.hold = 0;
    drain("reorder buffer", 80000);
  endtask

  // Directed spectra under every parameter set
  task automatic test_directed();
    start(4, 2, $urandom_range(8));
    quiet_traffic();
    place_spectra(1);
    for (int set = 0; set < set_count; set++) begin
      reg_write(CFAR, parameter_values[set]);
      settle();
      for (int s = 0; s < spectrum_count; s++) begin
        if (flag(s, DIRECTED)) begin
          offer(s);
        end
      end
      drain($sformatf("directed spectra, parameter set %0d (%08h)", set, parameter_values[set]));
    end
  endtask

  // Random parameters, stalls, bursts and register traffic
  bit traffic_stop = 0;
  bit traffic_running = 0;

  task automatic register_traffic();
    logic [31:0] data;
    logic [31:0] previous_detections;
    int set;
    previous_detections = 0;
    traffic_running = 1;
    while (!traffic_stop) begin
      repeat ($urandom_range(20, 200)) @(posedge fclk);
      if (traffic_stop) begin
        break;
      end
      case ($urandom_range(5))
        0: begin
          reg_read(DETECTIONS, data);
          total_register_checks++;
          if (data < previous_detections || data > 32'(accepted_count)) begin
            fail($sformatf("DETECTIONS reads %0d, after %0d and with %0d accepted", data, previous_detections, accepted_count));
          end
          previous_detections = data;
        end
        1: begin
          reg_read(TARGETS, data);
          total_register_checks++;
          if (data > 32'(records_received)) begin
            fail($sformatf("TARGETS reads %0d with %0d records received", data, records_received));
          end
        end
        2: begin
          reg_write(CFAR, {16'($urandom()), 9'd0, 3'd5, 2'd0, 2'd3});
          expect_shadow("illegal CFAR write in traffic");
          reg_write(STATUS, 32'h1 << STATUS_PARAM_ERROR);
        end
        3: begin
          if ($urandom_range(7) == 0) begin
            set = other_pool_set(set_of_value(cfar_register));
            reg_write(CFAR, parameter_values[set]);
            expect_shadow("CFAR write in traffic");
          end
        end
        default: begin
          reg_read(STATUS, data);
          total_register_checks++;
          check_status(data, "STATUS in traffic");
        end
      endcase
    end
    traffic_running = 0;
  endtask

  task automatic stop_register_traffic();
    traffic_stop = 1;
    while (traffic_running) begin
      @(posedge fclk);
    end
  endtask

  task automatic start_register_traffic();
    traffic_stop = 0;
    fork
      register_traffic();
    join_none
  endtask

  task automatic test_random();
    int stride;
    int count;
    logic [31:0] status;
    start($urandom_range(4, 12), $urandom_range(2, 5), $urandom_range(8));
    random_traffic();

    // Choose the layout and parameters while idle
    case ($urandom_range(3))
      0: stride = 1;
      1: stride = $urandom_range(16, 64);
      2: stride = $urandom_range(1000, 65535);
      default: stride = 16'hfff0 | $urandom_range(15);
    endcase
    reg_write(STRIDE, stride);
    place_spectra(stride);
    reg_write(CFAR, parameter_values[pool_set($urandom_range(pool_count - 1))]);
    expect_shadow("random setup");
    settle();
    $display("Random: stride %0d, CFAR %08h", stride, cfar_register);

    // Run traffic with register writes in flight
    start_register_traffic();
    count = $urandom_range(30, 50);
    for (int i = 0; i < count; i++) begin
      offer(pick_spectrum(ROBUST));
    end
    while (source.backlog() > 0) begin
      @(posedge clk);
    end

    // Fill the queue with a burst and a stalled sink
    $display("Random: burst of 300 descriptors against a stalled sink");
    source.gap_percent = 0;
    sink.hold = 1;
    for (int i = 0; i < 300; i++) begin
      offer(pick_spectrum(ROBUST));
    end
    while (full_queue_run < 100) begin
      @(posedge clk);
    end
    stop_register_traffic();
    reg_read(STATUS, status);
    total_register_checks++;
    if (status[8:0] < 255 || status[8:0] > 256 || !status[STATUS_BUSY]) begin
      fail($sformatf("desc_ready low for 100 cycles in a burst, but STATUS reads %08h (queue_level %0d)", status, status[8:0]));
    end
    $display("Random: queue full, STATUS %08h, %0d accepted", status, accepted_count);
    repeat ($urandom_range(500, 3000)) @(posedge clk);
    sink.hold = 0;

    // Pause the block with CTRL.enable
    repeat ($urandom_range(2000, 8000)) @(posedge clk);
    reg_write(CTRL, 32'h0);
    settle();
    repeat (500) @(posedge clk);
    reg_write(CTRL, 32'h1);
    start_register_traffic();
    drain("random traffic", 400000);
    stop_register_traffic();
    expect_shadow("after random traffic");
  endtask

  // Core reset at every word position of a row
  task automatic test_reset_core();
    int target;
    start(4, 2, $urandom_range(8));
    quiet_traffic();
    place_spectra(1);
    reg_write(CFAR, parameter_values[pool_set($urandom_range(pool_count - 1))]);
    settle();
    for (int word = 0; word < 16; word++) begin
      if (word % 4 == 3) begin
        random_traffic();
        memory.gap_percent = 0;
      end else begin
        quiet_traffic();
      end
      for (int i = 0; i < 3; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      target = $urandom_range(1) * 256 + $urandom_range(1, 14) * 16 + word + 1;
      while (words_received < target) begin
        @(posedge clk);
        if (request_count == accepted_count * ROWS && source.backlog() == 0 && words_received < target
            && memory.idle()) begin
          break;
        end
      end

      // Assert rst_n a fraction of a cycle after the word was sampled
      #(clk_period * $urandom_range(5, 95) / 100.0);
      $display("Core reset %0d at word %0d of row %0d of detection %0d", word, (words_received - 1) % 16,
               ((words_received - 1) / 16) % 16, (words_received - 1) / 256);
      memory.release_cycles = $urandom_range(8);
      core_reset_assert();
      source.flush();
      if (word == 5) begin
        repeat (40) @(posedge clk);
        expect_register(STATUS, 32'hffff_ffff, 32'(param_error) << STATUS_PARAM_ERROR, "STATUS with the core held in reset");
        expect_register(DETECTIONS, 32'hffff_ffff, 0, "DETECTIONS with the core held in reset");
        expect_register(TARGETS, 32'hffff_ffff, 0, "TARGETS with the core held in reset");
      end else begin
        repeat (word % 3 == 0 ? 4 : $urandom_range(4, 12)) @(posedge clk);
      end

      // Offer a descriptor for the first cycle after the core leaves reset
      if (word % 2 == 0) begin
        offer(pick_spectrum(ROBUST));
      end
      #(clk_period * 0.1);
      core_reset_release();
      if (word % 2 == 1) begin
        repeat (CORE_RESET_EDGES - 1) @(posedge clk);
        #(clk_period * 0.1);
        offer(pick_spectrum(ROBUST));
      end
      for (int i = 0; i < 2; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      drain($sformatf("after core reset %0d", word));
    end
  endtask

  // Fabric reset in traffic, and an access in its first cycle
  task automatic test_reset_fabric();
    logic [31:0] data;
    int set;
    start(4, 2, $urandom_range(8));
    quiet_traffic();
    place_spectra(1);
    sink.stall_percent = 20;
    for (int round = 0; round < 4; round++) begin
      set = other_pool_set(0);
      reg_write(CFAR, parameter_values[set]);
      reg_write(CFAR, {16'($urandom()), 9'd0, 3'd0, 2'd0, 2'd1});
      expect_shadow("before the fabric reset");
      settle();
      for (int i = 0; i < 10; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      repeat ($urandom_range(300, 1500)) @(posedge clk);
      wait_bus_free();

      // Reset the fabric side alone, at a random instant
      #($urandom_range(0, 14000) / 1000.0);
      $display("Fabric reset %0d with %0d detections accepted, %0d records out", round, accepted_count, records_received);
      if (round == 1) begin
        fork
          fabric_reset_hold(6);
          begin
            @(posedge fclk);
            reg_read(ID, data);
            total_register_checks++;
            if (data != 0) begin
              fail($sformatf("ID read during the fabric reset gives %08h, expected 0", data));
            end
          end
        join
      end else begin
        fabric_reset_hold(2);
      end

      // Write and read back in the first fclk cycle after the reset
      if (round % 2 == 0) begin
        set = other_pool_set(0);
        reg_write_read(CFAR, parameter_values[set], data);
        total_register_checks++;
        if ((data & CFAR_FIELDS) != cfar_register) begin
          fail($sformatf("CFAR written in the first cycle after frst_n reads back %08h, expected %08h", data, cfar_register));
        end
      end
      expect_shadow("after the fabric reset");
      settle();
      for (int i = 0; i < 6; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      drain($sformatf("after fabric reset %0d", round));
    end

    // STRIDE returns to 1 while idle
    reg_write(STRIDE, 32'd5);
    expect_shadow("STRIDE before the fabric reset");
    fabric_reset_pulse(2);
    expect_shadow("STRIDE after the fabric reset");
    settle();
    for (int i = 0; i < 4; i++) begin
      offer(pick_spectrum(ROBUST));
    end
    drain("after the STRIDE reset");
  endtask

  // Resets at their minimum length across a register crossing
  task automatic test_reset_sweep();
    int set;
    int s;
    int kind;
    realtime written_at;
    start(4, 2, $urandom_range(8));
    quiet_traffic();
    place_spectra(1);

    // Reset at a random instant in traffic, alone and together
    for (kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < 8; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      repeat ($urandom_range(200, 2000)) @(posedge clk);
      wait_bus_free();
      #($urandom_range(0, 7000) / 1000.0);
      $display("Minimum-length reset in traffic: %s", kind == 0 ? "core" : kind == 1 ? "fabric" : "both");
      fork
        if (kind != 1) begin
          memory.release_cycles = $urandom_range(8);
          core_reset_assert();
          repeat (4) @(posedge clk);
          #(clk_period * 0.1);
          core_reset_release();
        end
        if (kind != 0) begin
          fabric_reset_hold(2);
        end
      join
      if (kind == 1) begin
        drain("after a fabric reset in traffic");
      end
      wait_core_ready("after a minimum-length reset");
      settle();
      for (int i = 0; i < 3; i++) begin
        offer(pick_spectrum(ROBUST));
      end
      drain("after a minimum-length reset");
    end

    // Sweep the reset instant across one crossing of a CFAR write
    for (kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        set = other_pool_set(set_of_value(cfar_register));
        if (set == 0) begin
          set = other_pool_set(0);
        end
        reg_write(CFAR, parameter_values[set]);
        written_at = $realtime;
        while ($realtime < written_at + step * clk_period) begin
          #(clk_period / 4.0);
        end
        fork
          if (kind != 1) begin
            #(clk_period * 0.1);
            memory.release_cycles = $urandom_range(8);
            core_reset_assert();
            repeat (4) @(posedge clk);
            #(clk_period * 0.1);
            core_reset_release();
          end
          if (kind != 0) begin
            #(clk_period * 0.1);
            fabric_reset_hold(2);
          end
        join
        if (step % 10 == 0) begin
          $display("Sweep of %s reset: step %0d of %0d, %0d detections checked", kind == 0 ? "core" : kind == 1 ? "fabric" : "both",
                   step, SWEEP_STEPS, total_detections);
        end
        expect_shadow("after a reset across a crossing");
        wait_core_ready("after a reset across a crossing");
        settle();
        s = differing_spectrum(set, 0);
        offer(s);
        drain($sformatf("sweep %0d step %0d", kind, step));
      end
    end
  endtask

  // Spectrum memory released well after the block
  task automatic test_late_memory();
    real per_detection;
    start(4, 2, CORE_RESET_EDGES + 12);
    quiet_traffic();
    place_spectra(1);
    reg_write(CFAR, parameter_values[workload_set]);
    settle();
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        for (int i = 0; i < 6; i++) begin
          offer(pick_spectrum(WORKLOAD));
        end
        repeat ($urandom_range(400, 1200)) @(posedge clk);
        source.flush();
        core_reset_pulse($urandom_range(4, 8), CORE_RESET_EDGES + $urandom_range(6, 20));
        $display("Late memory: core reset with the memory ready %0d cycles after rst_n rises", memory.release_cycles);
        wait_core_ready("late memory");
        settle();
      end
      for (int i = 0; i < LATE_COUNT; i++) begin
        offer(pick_spectrum(WORKLOAD));
      end
      drain($sformatf("late memory round %0d", round));
      per_detection = cycles_per_detection(LATE_SKIP, LATE_COUNT - 1, 1);
      $display("Late memory round %0d: %0.1f core cycles per detection", round, per_detection);
      if (per_detection > 260.0) begin
        fail($sformatf("late memory round %0d takes %0.1f cycles per detection, more than 260", round, per_detection));
      end
    end
  endtask

  // Judge the design's own assertions only once the power-on reset has
  // acted, since from a random start they would read state that no reset
  // has cleared yet
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("Test %s, seed %0d", test_name, seed);
    load_cases();
    case (test_name)
      "workload": begin
        deadline = 1.0e6;
        test_workload();
      end
      "registers": begin
        deadline = 2.0e6;
        test_registers();
      end
      "directed": begin
        deadline = 4.0e6;
        test_directed();
      end
      "random": begin
        deadline = 8.0e6;
        test_random();
      end
      "reset_core": begin
        deadline = 4.0e6;
        test_reset_core();
      end
      "reset_fabric": begin
        deadline = 4.0e6;
        test_reset_fabric();
      end
      "reset_sweep": begin
        deadline = 8.0e6;
        test_reset_sweep();
      end
      "late_memory": begin
        deadline = 2.0e6;
        test_late_memory();
      end
      "reorder": begin
        deadline = 2.0e6;
        test_reorder();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
