// AHB-Lite master
`timescale 1ns/1ps

module ahb_master (
  input  logic        fclk,
  input  logic        frst_n,
  output logic        sel,
  output logic [11:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [31:0] wdata,
  output logic        hready,
  input  logic [31:0] rdata,
  input  logic        readyout,
  input  logic        resp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam real OUTPUT_DELAY = 0.5;

  int errors = 0;
  int transfers = 0;
  bit busy = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns AHB master: %s", $realtime, message);
  endfunction

  initial begin
    sel = 0;
    addr = '0;
    trans = IDLE;
    write = 0;
    size = 3'd2;
    wdata = '0;
    hready = 1;
  end

  // Check the slave response on every edge
  always @(posedge fclk) begin
    if (readyout !== 1'b1) begin
      fail($sformatf("ahb_readyout is %b, the slave has no wait state", readyout));
    end
    if (resp !== 1'b0) begin
      fail($sformatf("ahb_resp is %b, every access is answered OKAY", resp));
    end
  end

  task automatic claim();
    while (busy) begin
      @(posedge fclk);
    end
    busy = 1;
  endtask

  // Drive a phase shortly after the edge, as a flip-flop output would change
  task automatic address_phase(logic [11:0] address, logic is_write, logic [2:0] width);
    #(OUTPUT_DELAY);
    sel = 1;
    addr = address;
    trans = NONSEQ;
    write = is_write;
    size = width;
  endtask

  task automatic idle_phase();
    #(OUTPUT_DELAY);
    sel = 0;
    trans = IDLE;
    write = 0;
    addr = 12'($urandom());
  endtask

  // Keep the data on the lanes of its address and fill the others with noise
  function automatic logic [31:0] lanes(logic [11:0] address, logic [31:0] value, logic [2:0] width);
    logic [31:0] mask;
    case (width)
      3'd0: mask = 32'hff << (8 * address[1:0]);
      3'd1: mask = 32'hffff << (16 * address[1]);
      default: mask = 32'hffff_ffff;
    endcase
    return (value & mask) | ($urandom() & ~mask);
  endfunction

  // Write, starting at the next fclk edge
  task automatic write_word(logic [11:0] address, logic [31:0] value, logic [2:0] width = 3'd2);
    claim();
    @(posedge fclk);
    address_phase(address, 1, width);
    @(posedge fclk);
    idle_phase();
    wdata = lanes(address, value, width);
    @(posedge fclk);
    #(OUTPUT_DELAY);
    wdata = $urandom();
    transfers++;
    busy = 0;
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] value);
    claim();
    @(posedge fclk);
    address_phase(address, 0, 3'd2);
    @(posedge fclk);
    idle_phase();
    @(posedge fclk);
    value = rdata;
    transfers++;
    busy = 0;
  endtask

  // Write and read back in consecutive address phases, from the last edge
  task automatic write_read_now(logic [11:0] address, logic [31:0] value, output logic [31:0] readback);
    claim();
    address_phase(address, 1, 3'd2);
    @(posedge fclk);
    address_phase(address, 0, 3'd2);
    wdata = value;
    @(posedge fclk);
    idle_phase();
    wdata = $urandom();
    @(posedge fclk);
    readback = rdata;
    transfers += 2;
    busy = 0;
  endtask

endmodule
