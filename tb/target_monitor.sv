// Target record sink
`timescale 1ns/1ps

module target_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic        last,
  output logic        ready
);

  // Behaviour, set by the testbench
  int stall_percent = 0;
  int long_stall_per_10000 = 0;
  int long_stall_cycles = 300;
  bit hold = 0;

  int errors = 0;
  int transfers = 0;
  int stall_left = 0;
  bit waiting = 0;
  logic [63:0] waiting_data = '0;
  logic        waiting_last = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns target sink: %s", $realtime, message);
  endfunction

  initial begin
    ready = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting = 0;
      stall_left = 0;
      ready <= 0;
    end else begin
      // Check the hold rule of a waiting record
      if (waiting && !(valid === 1'b1 && data === waiting_data && last === waiting_last)) begin
        fail($sformatf("record %016h withdrawn or changed before it was taken", waiting_data));
      end
      if (valid === 1'b1 && ($isunknown(data) || $isunknown(last))) begin
        fail("unknown value on tgt_data or tgt_last");
      end
      if ($isunknown(valid)) begin
        fail("unknown value on tgt_valid");
      end
      if (valid === 1'b1 && ready) begin
        transfers++;
      end
      waiting = valid === 1'b1 && !ready;
      waiting_data = data;
      waiting_last = last;

      // Choose the next ready, with short and long stalls
      if (stall_left > 0) begin
        stall_left--;
      end else if (long_stall_per_10000 > 0 && $urandom_range(9999) < long_stall_per_10000) begin
        stall_left = $urandom_range(long_stall_cycles, long_stall_cycles / 4);
      end
      ready <= !hold && stall_left == 0 && $urandom_range(99) >= stall_percent;
    end
  end

endmodule
