// Descriptor source
`timescale 1ns/1ps

module descriptor_source (
  input  logic        clk,
  output logic        valid,
  output logic [31:0] data,
  input  logic        ready
);

  // Behaviour, set by the testbench
  int gap_percent = 0;

  logic [31:0] pending [$];

  function automatic void push(logic [31:0] descriptor);
    pending.push_back(descriptor);
  endfunction

  function automatic int backlog();
    return pending.size() + (valid ? 1 : 0);
  endfunction

  // Drop descriptors not yet offered
  function automatic void flush();
    pending.delete();
  endfunction

  initial begin
    valid = 0;
    data = '0;
  end

  // Offer the next descriptor, holding it until it is taken
  always @(posedge clk) begin
    if (!valid || ready) begin
      if (pending.size() > 0 && $urandom_range(99) >= gap_percent) begin
        valid <= 1;
        data <= pending.pop_front();
      end else begin
        valid <= 0;
        data <= $urandom();
      end
    end
  end

endmodule
