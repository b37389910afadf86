// CFAR engine testbench
`timescale 1ns/1ps

module cfar_engine_tb;

  localparam int SPECTRA_MAX = 64;
  localparam int SETS_MAX = 32;
  localparam int WORDS = 256;
  localparam int RECORDS_MAX = 4;
  localparam int JOBS_MAX = 4096;
  localparam int ERRORS_MAX = 20;
  localparam int START_HOLDOFF = 8;
  localparam int READY_EDGES = 2;
  localparam int ENGINE_BUDGET = 1024;
  localparam int WORKLOAD_COUNT = 16;
  localparam int PAIR_ROUNDS = 8;
  localparam int HELD_ROUNDS = 10;
  localparam int RESET_ROUNDS = 14;

  // Catalogue flags
  localparam int ROBUST = 8;
  localparam int WORKLOAD = 9;
  localparam int DIRECTED = 10;

  // Clock and reset
  real  clk_period = 7.142;
  logic clk = 0;
  logic rst_n = 1;

  // Ports
  logic        disp_start = 0;
  logic [6:0]  disp_tag = '0;
  logic [8:0]  disp_range = '0;
  logic [6:0]  disp_doppler = '0;
  logic [1:0]  disp_guard = '0;
  logic [2:0]  disp_train = '0;
  logic [15:0] disp_scale = '0;
  logic        disp_wr_en = 0;
  logic [7:0]  disp_wr_addr = '0;
  logic [31:0] disp_wr_data = '0;
  logic        disp_ready;
  logic        res_valid;
  logic        res_ready = 0;
  logic [63:0] res_data;
  logic [6:0]  res_tag;
  logic [2:0]  res_count;
  logic        res_last;
  logic [3:0]  scan_out;

  cfar_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .disp_start   (disp_start),
    .disp_tag     (disp_tag),
    .disp_range   (disp_range),
    .disp_doppler (disp_doppler),
    .disp_guard   (disp_guard),
    .disp_train   (disp_train),
    .disp_scale   (disp_scale),
    .disp_wr_en   (disp_wr_en),
    .disp_wr_addr (disp_wr_addr),
    .disp_wr_data (disp_wr_data),
    .disp_ready   (disp_ready),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .res_count    (res_count),
    .res_last     (res_last),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns from +period_ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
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
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  bit     power_on = 1;

  // Dealer and sink behaviour, set by the tests
  int deal_period = 0;
  int start_gap_max = 0;
  int word_delay_max = 1;
  int word_gap_percent = 0;
  bit junk = 0;
  bit hold = 0;
  int stall_percent = 0;
  int long_stall_per_10000 = 0;
  int long_stall_cycles = 300;

  // Detections, in the order in which they are started
  int          job_spectrum [JOBS_MAX];
  int          job_set [JOBS_MAX];
  logic [6:0]  job_tag [JOBS_MAX];
  logic [8:0]  job_range [JOBS_MAX];
  logic [6:0]  job_doppler [JOBS_MAX];
  longint      job_started_cycle [JOBS_MAX];
  longint      job_filled_cycle [JOBS_MAX];
  longint      job_offered_cycle [JOBS_MAX];
  longint      job_done_cycle [JOBS_MAX];
  int job_count = 0;
  int started_count = 0;
  int captured_count = 0;
  int filled_count = 0;
  int offered_count = 0;
  int done_count = 0;
  int out_record = 0;
  logic [6:0] next_tag = '0;

  // Dealer state
  int     holdoff = 0;
  int     start_wait = 0;
  longint last_start_cycle = -100000;
  int     feed_word = 0;
  int     feed_wait = 0;

  // Sink state
  int          stall_left = 0;
  bit          waiting = 0;
  logic [63:0] waiting_data = '0;
  logic [6:0]  waiting_tag = '0;
  logic [2:0]  waiting_count = '0;
  logic        waiting_last = 0;
  longint      last_capture_cycle = -100000;
  longint      last_offer_cycle = -100000;
  longint      reset_release_cycle = 0;

  // Totals over the run
  int total_detections = 0;
  int total_records = 0;
  int total_resets = 0;
  int held_cycles = 0;
  int overlap_starts = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_bench();
    $display("Summary of test %s, seed %0d", test_name, seed);
    $display("  detections checked      %0d", total_detections);
    $display("  result records checked  %0d", total_records);
    $display("  engine resets           %0d", total_resets);
    $display("  cycles with a held result  %0d", held_cycles);
    $display("  starts with a detection in the engine  %0d", overlap_starts);
    $display("  core cycles             %0d", cycle);
    $display("  errors                  %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Watchdog, and a stop after too many errors
  realtime deadline = 1.0e7;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0.1f ns, %0d of %0d detections done",
                       test_name, $realtime, done_count, job_count));
        finish_bench();
      end
      if (errors >= ERRORS_MAX) begin
        $display("Stopping after %0d errors", errors);
        finish_bench();
      end
    end
  end

  // Vector tables
  function automatic int record_count(int spectrum, int set);
    return int'(counts[spectrum * set_count + set]);
  endfunction

  function automatic logic [63:0] expected_record(int job, int index);
    logic [63:0] record;
    record = expected[(job_spectrum[job] * set_count + job_set[job]) * RECORDS_MAX + index];
    return {job_range[job], job_doppler[job], record[47:0]};
  endfunction

  function automatic int job_records(int job);
    return record_count(job_spectrum[job], job_set[job]);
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
    $display("Loaded %0d spectra and %0d parameter sets from tests/cases", spectrum_count, set_count);
  endtask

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

  // Pick a spectrum with the given number of records under a set, else a robust one
  function automatic int spectrum_with(int set, int records);
    int s;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      s = $urandom_range(spectrum_count - 1);
      if (record_count(s, set) == records) begin
        return s;
      end
    end
    return pick_spectrum(ROBUST);
  endfunction

  function automatic int pool_set(int index);
    return int'(random_pool[index]);
  endfunction

  // Queue one detection
  function automatic void offer(int spectrum, int set);
    if (job_count >= JOBS_MAX) begin
      fail("too many detections for the testbench tables");
      return;
    end
    job_spectrum[job_count] = spectrum;
    job_set[job_count] = set;
    job_tag[job_count] = next_tag;
    job_range[job_count] = 9'($urandom());
    job_doppler[job_count] = 7'($urandom());
    next_tag = next_tag + 7'd1;
    job_count++;
  endfunction

  // Deal detections as the top does, ignoring disp_ready for eight cycles after each start
  task automatic drive_dealer();
    int job;
    logic [31:0] parameters;

    // Count down the waits
    if (holdoff > 0) begin
      holdoff--;
    end
    if (start_wait > 0) begin
      start_wait--;
    end

    // Start the next detection, with noise on the fields between starts
    disp_start <= 1'b0;
    if (junk) begin
      disp_tag <= 7'($urandom());
      disp_range <= 9'($urandom());
      disp_doppler <= 7'($urandom());
      disp_guard <= 2'($urandom());
      disp_train <= 3'($urandom());
      disp_scale <= 16'($urandom());
    end
    if (rst_n && started_count < job_count && disp_ready === 1'b1 && holdoff == 0
        && start_wait == 0 && (deal_period == 0 || cycle - last_start_cycle >= deal_period)) begin
      job = started_count;
      parameters = parameter_values[job_set[job]];
      disp_start <= 1'b1;
      disp_tag <= job_tag[job];
      disp_range <= job_range[job];
      disp_doppler <= job_doppler[job];
      disp_guard <= parameters[1:0];
      disp_train <= parameters[6:4];
      disp_scale <= parameters[31:16];
      job_started_cycle[job] = cycle;
      if (started_count > done_count) begin
        overlap_starts++;
      end
      started_count++;
      last_start_cycle = cycle;
      holdoff = START_HOLDOFF;
      start_wait = $urandom_range(start_gap_max);
      if (filled_count == job && feed_word == 0) begin
        feed_wait = $urandom_range(word_delay_max, 1);
      end
    end

    // Send the next word, at least one cycle after its start
    disp_wr_en <= 1'b0;
    if (junk) begin
      disp_wr_addr <= 8'($urandom());
      disp_wr_data <= $urandom();
    end
    if (rst_n && filled_count < started_count) begin
      if (feed_wait > 0) begin
        feed_wait--;
      end else if (word_gap_percent == 0 || $urandom_range(99) >= word_gap_percent) begin
        job = filled_count;
        disp_wr_en <= 1'b1;
        disp_wr_addr <= 8'(feed_word);
        disp_wr_data <= spectra[job_spectrum[job] * WORDS + feed_word];
        feed_word++;
        if (feed_word == WORDS) begin
          feed_word = 0;
          job_filled_cycle[job] = cycle;
          filled_count++;
          if (filled_count < started_count) begin
            feed_wait = 0;
          end
        end
      end
    end
  endtask

  // Drive res_ready with short and long stalls, or hold it low
  task automatic drive_sink();
    if (stall_left > 0) begin
      stall_left--;
    end else if (long_stall_per_10000 > 0 && $urandom_range(9999) < long_stall_per_10000) begin
      stall_left = $urandom_range(long_stall_cycles, long_stall_cycles / 4);
    end
    res_ready <= rst_n && !hold && stall_left == 0 && $urandom_range(99) >= stall_percent;
  endtask

  // Check one result transfer against the model's records
  function automatic void take_result();
    int job;
    int records;
    int transfers;
    job = done_count;
    if (job >= filled_count) begin
      fail($sformatf("result tag %0d count %0d last %b with no filled detection outstanding",
                     res_tag, res_count, res_last));
      return;
    end
    records = job_records(job);
    transfers = records == 0 ? 1 : records;
    if (res_tag !== job_tag[job] || res_count !== 3'(records)) begin
      fail($sformatf("detection %0d (spectrum %0d, set %0d) transfer %0d: tag %0d count %0d, expected tag %0d count %0d",
                     job, job_spectrum[job], job_set[job], out_record, res_tag, res_count, job_tag[job], records));
    end
    if (records > 0 && res_data !== expected_record(job, out_record)) begin
      fail($sformatf("detection %0d (spectrum %0d, set %0d) record %0d: got %016h, expected %016h",
                     job, job_spectrum[job], job_set[job], out_record, res_data, expected_record(job, out_record)));
    end
    if (res_last !== (out_record == transfers - 1)) begin
      fail($sformatf("detection %0d transfer %0d of %0d: res_last %b", job, out_record, transfers, res_last));
    end
    if (records > 0) begin
      total_records++;
    end
    out_record++;
    if (out_record == transfers) begin
      job_done_cycle[job] = cycle;
      done_count++;
      out_record = 0;
      total_detections++;
      if (total_detections % 50 == 0) begin
        $display("  %0.1f ns: %0d detections and %0d records checked", $realtime, total_detections, total_records);
      end
    end
  endfunction

  // Monitor the ports and drive the inputs on clk
  always @(posedge clk) begin
    int held;
    cycle++;

    // Check the outputs in reset. The first edge after power-on is not judged,
    // because the reset has not reached registers that started from random values.
    if (!rst_n) begin
      if (power_on) begin
        power_on = 0;
      end else if (disp_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("engine in reset, but disp_ready %b res_valid %b", disp_ready, res_valid));
      end
      waiting = 0;
    end else if (!power_on) begin
      if ($isunknown({disp_ready, res_valid})) begin
        fail("unknown value on disp_ready or res_valid");
      end
      if (res_valid === 1'b1 && $isunknown({res_data, res_tag, res_count, res_last})) begin
        fail("unknown value on a result field while res_valid is high");
      end

      // Check the hold rule of an offered result
      if (waiting && !(res_valid === 1'b1 && res_data === waiting_data && res_tag === waiting_tag
                       && res_count === waiting_count && res_last === waiting_last)) begin
        fail($sformatf("result tag %0d record %016h withdrawn or changed before it was taken", waiting_tag, waiting_data));
      end
      waiting = res_valid === 1'b1 && !res_ready;
      waiting_data = res_data;
      waiting_tag = res_tag;
      waiting_count = res_count;
      waiting_last = res_last;
      if (waiting) begin
        held_cycles++;
      end

      // Count the banks held. The engine frees a bank in the cycle in which it
      // offers the detection's first result.
      if (disp_start) begin
        captured_count++;
        last_capture_cycle = cycle;
      end
      if (res_valid === 1'b1 && out_record == 0 && offered_count == done_count && done_count < captured_count) begin
        job_offered_cycle[done_count] = cycle;
        offered_count++;
        last_offer_cycle = cycle;
      end

      // disp_ready falls by the second edge after the last free bank is
      // captured, and rises by the second edge after a bank is freed
      held = captured_count - offered_count;
      if (held >= 2 && cycle > last_capture_cycle + READY_EDGES && disp_ready === 1'b1) begin
        fail($sformatf("disp_ready high with both banks holding detections %0d and %0d", offered_count, offered_count + 1));
      end
      if (held < 2 && cycle > last_capture_cycle + READY_EDGES && cycle > last_offer_cycle + READY_EDGES
          && cycle > reset_release_cycle + READY_EDGES && disp_ready !== 1'b1) begin
        fail($sformatf("disp_ready low with %0d banks holding detections", held));
      end
      if (res_valid === 1'b1 && res_ready) begin
        take_result();
      end
    end

    drive_dealer();
    drive_sink();
  end

  // Resets
  task automatic engine_reset(int cycles);
    @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 0;
    total_resets++;
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 1;
    reset_release_cycle = cycle + 1;
  endtask

  // Drop every detection that a reset clears
  function automatic void forget_detections();
    job_count = done_count;
    started_count = done_count;
    captured_count = done_count;
    filled_count = done_count;
    offered_count = done_count;
    out_record = 0;
    feed_word = 0;
    feed_wait = 0;
    holdoff = 0;
    start_wait = 0;
  endfunction

  // Wait until every queued detection has sent its results
  task automatic drain(string what, int timeout_cycles = 60000);
    longint started;
    started = cycle;
    while (done_count < job_count) begin
      @(posedge clk);
      if (cycle - started > timeout_cycles) begin
        fail($sformatf("%s: %0d of %0d detections done after %0d cycles (%0d started, %0d filled, %0d offered)",
                       what, done_count, job_count, timeout_cycles, started_count, filled_count, offered_count));
        return;
      end
    end
    repeat (20) @(posedge clk);
    if (res_valid !== 1'b0) begin
      fail($sformatf("%s: res_valid high with every detection done", what));
    end
    $display("  %0.1f ns: %s drained, %0d detections and %0d records checked", $realtime, what, total_detections, total_records);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic void quiet_traffic();
    deal_period = 0;
    start_gap_max = 0;
    word_delay_max = 1;
    word_gap_percent = 0;
    junk = 0;
    hold = 0;
    stall_percent = 0;
    long_stall_per_10000 = 0;
  endfunction

  function automatic void random_traffic();
    deal_period = 0;
    start_gap_max = $urandom_range(1) == 0 ? 0 : $urandom_range(1500);
    word_delay_max = $urandom_range(1, 20);
    word_gap_percent = $urandom_range(0, 40);
    junk = 1;
    hold = 0;
    stall_percent = $urandom_range(0, 70);
    long_stall_per_10000 = $urandom_range(0, 20);
    long_stall_cycles = $urandom_range(100, 1500);
    $display("Traffic: start gaps up to %0d, word delay up to %0d, word gaps %0d%%; sink stalls %0d%%, long %0d/10000 of %0d",
             start_gap_max, word_delay_max, word_gap_percent, stall_percent, long_stall_per_10000, long_stall_cycles);
  endfunction

  // Apply the power-on reset
  task automatic power_up();
    #(clk_period * 0.3);
    rst_n = 0;
    total_resets++;
    repeat (3) @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 1;
    reset_release_cycle = cycle + 1;
    $asserton;
  endtask

  // Deal one detection per 1,024 cycles at K = 4, as an engine of the top receives them
  task automatic test_workload();
    real latency;
    power_up();
    quiet_traffic();
    deal_period = ENGINE_BUDGET;
    $display("Workload: %0d detections at CFAR %08h, one per %0d cycles", WORKLOAD_COUNT,
             parameter_values[workload_set], ENGINE_BUDGET);
    for (int i = 0; i < WORKLOAD_COUNT; i++) begin
      offer(pick_spectrum(WORKLOAD), workload_set);
    end
    drain("workload", WORKLOAD_COUNT * ENGINE_BUDGET + 4000);
    latency = 0;
    for (int job = 0; job < WORKLOAD_COUNT; job++) begin
      latency += real'(job_done_cycle[job] - job_filled_cycle[job]);
    end
    $display("Workload: %0.1f cycles from the last word to the last result", latency / WORKLOAD_COUNT);
  endtask

  // Run every directed spectrum under every parameter set
  task automatic test_directed();
    power_up();
    quiet_traffic();
    for (int set = 0; set < set_count; set++) begin
      for (int s = 0; s < spectrum_count; s++) begin
        if (flag(s, DIRECTED)) begin
          offer(s, set);
        end
      end
      if (set % 4 == 3) begin
        drain($sformatf("directed spectra up to set %0d", set));
      end
    end
    drain("directed spectra");
  endtask

  // Deal two detections back to back, so that the refine of one reads its
  // bank while the horizontal pass of the other reads the other bank
  task automatic test_back_to_back();
    longint period;
    longint worst;
    power_up();
    quiet_traffic();
    for (int round = 0; round < PAIR_ROUNDS; round++) begin
      word_delay_max = round % 2 == 0 ? 1 : $urandom_range(1, 12);
      offer(spectrum_with(workload_set, 1 + round % 4), workload_set);
      offer(pick_spectrum(ROBUST), pool_set($urandom_range(pool_count - 1)));
      if (round % 3 == 2) begin
        offer(spectrum_with(workload_set, 0), workload_set);
      end
      drain($sformatf("pair %0d", round));
      wait_cycles($urandom_range(1, 40));
    end

    // Deal without pause at K = 4, where each detection must fit the engine's 1,024 cycles
    $display("Back to back: sustained dealing at CFAR %08h", parameter_values[workload_set]);
    for (int i = 0; i < 12; i++) begin
      offer(spectrum_with(workload_set, 4), workload_set);
    end
    drain("sustained dealing");
    worst = 0;
    for (int job = job_count - 10; job < job_count; job++) begin
      period = job_offered_cycle[job] - job_offered_cycle[job - 1];
      if (period > worst) begin
        worst = period;
      end
    end
    $display("Back to back: at most %0d cycles between detections at K = 4", worst);
    if (worst > ENGINE_BUDGET) begin
      fail($sformatf("the engine takes %0d cycles for a detection at K = 4, more than %0d", worst, ENGINE_BUDGET));
    end
  endtask

  // Hold res_ready low through whole bursts while the next detections are dealt
  task automatic test_held_result();
    int hold_cycles;
    int set;
    power_up();
    quiet_traffic();
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      set = round % 2 == 0 ? workload_set : pool_set($urandom_range(pool_count - 1));
      hold = 1;
      offer(spectrum_with(set, round % 5), set);
      offer(pick_spectrum(ROBUST), pool_set($urandom_range(pool_count - 1)));
      offer(spectrum_with(set, (round + 2) % 5), set);

      // Wait for the first burst to be offered
      while (offered_count <= done_count && done_count < job_count) begin
        @(posedge clk);
      end

      // Hold past the next horizontal pass in most rounds, shorter in some
      hold_cycles = round % 3 == 1 ? $urandom_range(1, 300) : $urandom_range(400, 1600);
      $display("Held result: round %0d, detection %0d held for %0d cycles", round, done_count, hold_cycles);
      wait_cycles(hold_cycles);
      hold = 0;
      if (round % 2 == 1) begin
        stall_percent = 50;
      end
      drain($sformatf("held round %0d", round));
      stall_percent = 0;
    end
  endtask

  // Run random spectra, parameters and traffic
  task automatic test_random();
    int count;
    int set;
    power_up();
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic();
      count = $urandom_range(10, 16);
      for (int i = 0; i < count; i++) begin
        set = $urandom_range(3) == 0 ? $urandom_range(set_count - 1) : pool_set($urandom_range(pool_count - 1));
        offer($urandom_range(spectrum_count - 1), set);
      end

      // Hold the sink over a burst dealt as fast as the engine takes it
      if (phase == 2) begin
        wait_cycles($urandom_range(200, 2000));
        hold = 1;
        start_gap_max = 0;
        for (int i = 0; i < 3; i++) begin
          offer(pick_spectrum(ROBUST), pool_set($urandom_range(pool_count - 1)));
        end
        wait_cycles($urandom_range(1500, 4000));
        hold = 0;
      end
      drain($sformatf("random phase %0d", phase), 200000);
    end
  endtask

  // Reset the engine at random points of a detection, then deal at once
  task automatic test_reset();
    int delay;
    power_up();
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      if (round % 2 == 0) begin
        quiet_traffic();
      end else begin
        random_traffic();
        start_gap_max = 0;
      end
      hold = round % 4 == 3;
      for (int i = 0; i < 3; i++) begin
        offer(pick_spectrum(ROBUST), pool_set($urandom_range(pool_count - 1)));
      end

      // Spread the reset over the fill, the passes, refine and the burst
      delay = $urandom_range(1, 2600);
      wait_cycles(delay);
      $display("Reset: round %0d, %0d cycles in, %0d started, %0d filled, %0d offered, %0d done", round, delay,
               started_count, filled_count, offered_count, done_count);
      engine_reset($urandom_range(1, 4));
      forget_detections();
      hold = 0;

      // Deal again in the first cycle that disp_ready allows
      quiet_traffic();
      offer(pick_spectrum(ROBUST), pool_set($urandom_range(pool_count - 1)));
      offer(pick_spectrum(ROBUST), pool_set($urandom_range(pool_count - 1)));
      drain($sformatf("after reset %0d", round));
      if (job_started_cycle[job_count - 2] > reset_release_cycle + READY_EDGES) begin
        fail($sformatf("first detection after reset %0d started %0d cycles after the release", round,
                       job_started_cycle[job_count - 2] - reset_release_cycle));
      end
    end
  endtask

  // Judge the design's assertions only after the power-on reset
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
        deadline = 2.0e5;
        test_workload();
      end
      "directed": begin
        deadline = 2.0e6;
        test_directed();
      end
      "back_to_back": begin
        deadline = 4.0e5;
        test_back_to_back();
      end
      "held_result": begin
        deadline = 6.0e5;
        test_held_result();
      end
      "random": begin
        deadline = 2.0e6;
        test_random();
      end
      "reset": begin
        deadline = 6.0e5;
        test_reset();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
