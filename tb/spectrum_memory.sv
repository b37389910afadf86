// Spectrum memory model
`timescale 1ns/1ps

module spectrum_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [15:0] req_addr,
  output logic        req_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        credit
);

  localparam int CREDITS = 16;
  localparam int WORDS_PER_ROW = 16;
  localparam int ROW_QUEUE_DEPTH = 4;

  // Behaviour, set by the testbench
  int release_cycles = 0;
  int latency = 2;
  int stall_percent = 0;
  int long_stall_per_10000 = 0;
  int long_stall_cycles = 200;
  int gap_percent = 0;

  // Contents and row occupancy
  logic [31:0] words [WORDS_PER_ROW * 65536];
  bit          placed [65536];

  // State
  int  credits = 0;
  int  words_sent = 0;
  int  rows_accepted = 0;
  int  errors = 0;
  int  cycles_since_reset = 0;
  int  word_index = 0;
  int  stall_left = 0;
  bit  ready_raised = 0;
  bit  request_waiting = 0;
  logic [15:0] waiting_addr = '0;
  int  row_queue [$];
  int  row_accepted_at [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns spectrum memory: %s", $realtime, message);
  endfunction

  // Load and clear rows
  function automatic void load_row(int row, logic [31:0] row_words [WORDS_PER_ROW]);
    for (int w = 0; w < WORDS_PER_ROW; w++) begin
      words[row * WORDS_PER_ROW + w] = row_words[w];
    end
    placed[row] = 1;
  endfunction

  function automatic void clear_row(int row);
    for (int w = 0; w < WORDS_PER_ROW; w++) begin
      words[row * WORDS_PER_ROW + w] = 32'hdead_0000 | 32'(w);
    end
    placed[row] = 0;
  endfunction

  function automatic bit idle();
    return row_queue.size() == 0 && !rd_valid;
  endfunction

  initial begin
    req_ready = 0;
    rd_valid = 0;
    rd_data = '0;
    for (int row = 0; row < 65536; row++) begin
      placed[row] = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 0;
      rd_valid <= 0;
      rd_data <= '0;
      credits = 0;
      cycles_since_reset = 0;
      word_index = 0;
      stall_left = 0;
      ready_raised = 0;
      request_waiting = 0;
      row_queue.delete();
      row_accepted_at.delete();
    end else begin
      cycles_since_reset++;

      // Check the inputs for unknown values
      if ($isunknown(credit) || $isunknown(req_valid) || (req_valid && $isunknown(req_addr))) begin
        fail("unknown value on gth_rd_credit, gth_req_valid or gth_req_addr");
      end

      // Count the credits
      if (credit === 1'b1) begin
        if (!ready_raised) begin
          fail("credit returned before gth_req_ready was raised");
        end
        credits++;
        if (credits > CREDITS) begin
          fail($sformatf("%0d credits held, more than %0d", credits, CREDITS));
        end
      end

      // Check the request hold rule
      if (request_waiting && !(req_valid === 1'b1 && req_addr === waiting_addr)) begin
        fail($sformatf("row request %04h withdrawn or changed before it was accepted", waiting_addr));
      end
      request_waiting = req_valid === 1'b1 && !req_ready;
      waiting_addr = req_addr;

      // Accept a row request
      if (req_valid === 1'b1 && req_ready) begin
        if (!placed[req_addr]) begin
          fail($sformatf("row %04h requested, but no spectrum row lies there", req_addr));
        end
        row_queue.push_back(int'(req_addr));
        row_accepted_at.push_back(cycles_since_reset);
        rows_accepted++;
      end

      // Send the next word against a credit
      if (row_queue.size() > 0 && credits > 0 && cycles_since_reset - row_accepted_at[0] >= latency
          && $urandom_range(99) >= gap_percent) begin
        rd_valid <= 1;
        rd_data <= words[row_queue[0] * WORDS_PER_ROW + word_index];
        credits--;
        words_sent++;
        word_index++;
        if (word_index == WORDS_PER_ROW) begin
          word_index = 0;
          void'(row_queue.pop_front());
          void'(row_accepted_at.pop_front());
        end
      end else begin
        rd_valid <= 0;
        rd_data <= 32'hbad0_bad0;
      end

      // Raise ready after the release delay, with stalls
      if (cycles_since_reset > release_cycles) begin
        ready_raised = 1;
      end
      if (stall_left > 0) begin
        stall_left--;
      end else if (long_stall_per_10000 > 0 && $urandom_range(9999) < long_stall_per_10000) begin
        stall_left = $urandom_range(long_stall_cycles, long_stall_cycles / 4);
      end
      req_ready <= ready_raised && stall_left == 0 && row_queue.size() < ROW_QUEUE_DEPTH
                   && $urandom_range(99) >= stall_percent;
    end
  end

endmodule
