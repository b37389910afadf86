--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -35,7 +35,7 @@
     localparam logic [9:0]  OFFSET_DETECTIONS = 10'h004;
     localparam logic [9:0]  OFFSET_TARGETS    = 10'h005;
     localparam logic [9:0]  OFFSET_ID         = 10'h006;
-    localparam logic [31:0] BLOCK_ID          = 32'h4143_0100;
+    localparam logic [31:0] BLOCK_ID          = 32'h4143_0101;
 
     logic        address_phase;
     logic [3:0]  address_lanes;
@@ -50,6 +50,13 @@
     logic [15:0] cfar_merged_scale;
     logic [15:0] stride_merged;
     logic        cfar_legal;
+    // kept per byte, so that the check of the written bytes, which arrive
+    // late in the cycle, stays apart from that of the held bytes
+    (* keep *) logic wdata_zero_low;
+    (* keep *) logic wdata_zero_high;
+    (* keep *) logic stride_zero_low;
+    (* keep *) logic stride_zero_high;
+    logic        stride_merged_zero;
 
     logic        ctrl_enable_next;
     logic [1:0]  cfar_guard_next;
@@ -59,8 +66,9 @@
     logic        param_error_next;
     logic [31:0] read_value;
 
-    // zero wait states, always OKAY
-    assign ahb_readyout = 1'b1;
+    // Always OKAY. The data phase of a STRIDE write has one wait state, so
+    // no address phase meets it and no read waits on its zero check.
+    assign ahb_readyout = !(data_write && data_word == OFFSET_STRIDE);
     assign ahb_resp     = 1'b0;
 
     // decode address phase, NONSEQ and SEQ alike
@@ -99,6 +107,14 @@
     assign stride_merged      = {data_lanes[1] ? ahb_wdata[15:8] : stride[15:8],
                                  data_lanes[0] ? ahb_wdata[7:0] : stride[7:0]};
 
+    // check whether the merged stride is 0, byte by byte
+    assign wdata_zero_low     = ahb_wdata[7:0] == 8'd0;
+    assign wdata_zero_high    = ahb_wdata[15:8] == 8'd0;
+    assign stride_zero_low    = stride[7:0] == 8'd0;
+    assign stride_zero_high   = stride[15:8] == 8'd0;
+    assign stride_merged_zero = (data_lanes[0] ? wdata_zero_low : stride_zero_low)
+                             && (data_lanes[1] ? wdata_zero_high : stride_zero_high);
+
     // check CFAR window limits
     assign cfar_legal = (cfar_merged_guard <= 2'd2)
                      && (cfar_merged_train != 3'd0)
@@ -128,7 +144,11 @@
                     end
                 end
                 OFFSET_STRIDE: begin
-                    stride_next = stride_merged;
+                    if (!stride_merged_zero) begin
+                        stride_next = stride_merged;
+                    end else begin
+                        param_error_next = 1'b1;
+                    end
                 end
                 OFFSET_STATUS: begin
                     if (data_lanes[2] && ahb_wdata[16]) begin
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -20,9 +20,13 @@
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam real OUTPUT_DELAY = 0.5;
 
+  localparam logic [9:0] STRIDE_WORD = 10'h002;
+
   int errors = 0;
   int transfers = 0;
+  int wait_states = 0;
   bit busy = 0;
+  bit stride_data_phase = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -36,19 +40,45 @@
     write = 0;
     size = 3'd2;
     wdata = '0;
-    hready = 1;
   end
 
-  // Check the slave response on every edge
+  // One slave on the bus: HREADY is its HREADYOUT
+  assign hready = readyout !== 1'b0;
+
+  // Check the slave response on every edge: the data phase of a STRIDE
+  // write has one wait state, every other phase none
   always @(posedge fclk) begin
-    if (readyout !== 1'b1) begin
-      fail($sformatf("ahb_readyout is %b, the slave has no wait state", readyout));
+    string phase;
+    if (frst_n !== 1'b1) begin
+      stride_data_phase = 0;
+    end
+    if (readyout !== !stride_data_phase) begin
+      phase = stride_data_phase ? "in" : "outside";
+      fail($sformatf("ahb_readyout is %b, expected %b %s the data phase of a STRIDE write", readyout,
+                     !stride_data_phase, phase));
+    end
+    if (readyout === 1'b0) begin
+      wait_states++;
+    end
+    // No address phase is taken in the data phase of a STRIDE write. The
+    // release 1.2 constraints declare the paths from the write data through
+    // the zero check of STRIDE to the read data register false on this.
+    if (stride_data_phase && hready && sel && trans[1]) begin
+      fail($sformatf("an address phase of %03h is taken in the data phase of a STRIDE write", addr));
     end
+    stride_data_phase = frst_n === 1'b1 && sel && trans[1] && hready && write && addr[11:2] == STRIDE_WORD;
     if (resp !== 1'b0) begin
       fail($sformatf("ahb_resp is %b, every access is answered OKAY", resp));
     end
   end
 
+  // Hold the phases on the bus until the slave is ready at an edge
+  task automatic wait_ready();
+    while (readyout !== 1'b1) begin
+      @(posedge fclk);
+    end
+  endtask
+
   task automatic claim();
     while (busy) begin
       @(posedge fclk);
@@ -91,9 +121,11 @@
     @(posedge fclk);
     address_phase(address, 1, width);
     @(posedge fclk);
+    wait_ready();
     idle_phase();
     wdata = lanes(address, value, width);
     @(posedge fclk);
+    wait_ready();
     #(OUTPUT_DELAY);
     wdata = $urandom();
     transfers++;
@@ -105,24 +137,31 @@
     @(posedge fclk);
     address_phase(address, 0, 3'd2);
     @(posedge fclk);
+    wait_ready();
     idle_phase();
     @(posedge fclk);
+    wait_ready();
     value = rdata;
     transfers++;
     busy = 0;
   endtask
 
-  // Write and read back in consecutive address phases, from the last edge
-  task automatic write_read_now(logic [11:0] address, logic [31:0] value, output logic [31:0] readback);
+  // Write, and read READ_ADDRESS in the next address phase, from the last
+  // edge. A wait state of the write holds the read's address phase.
+  task automatic write_read_now(logic [11:0] address, logic [31:0] value, logic [11:0] read_address,
+                                output logic [31:0] readback);
     claim();
     address_phase(address, 1, 3'd2);
     @(posedge fclk);
-    address_phase(address, 0, 3'd2);
+    wait_ready();
+    address_phase(read_address, 0, 3'd2);
     wdata = value;
     @(posedge fclk);
+    wait_ready();
     idle_phase();
     wdata = $urandom();
     @(posedge fclk);
+    wait_ready();
     readback = rdata;
     transfers += 2;
     busy = 0;
--- a/tb/angle_cfar_tb.sv
+++ b/tb/angle_cfar_tb.sv
@@ -22,6 +22,7 @@
   localparam int REORDER_COUNT = 200;
   localparam int REORDER_SLOTS = 128;
   localparam int REORDER_QUIET = 3000;
+  localparam int STRIDE_DETECTIONS = 4;
 
   // Register map
   localparam logic [11:0] CTRL = 12'h000;
@@ -33,7 +34,7 @@
   localparam logic [11:0] ID = 12'h018;
   localparam logic [31:0] CFAR_RESET = 32'h1000_0021;
   localparam logic [31:0] CFAR_FIELDS = 32'hffff_0073;
-  localparam logic [31:0] ID_VALUE = 32'h4143_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4143_0101;
   localparam int STATUS_BUSY = 9;
   localparam int STATUS_PARAM_ERROR = 16;
   localparam int STATUS_CORE_READY = 17;
@@ -267,6 +268,7 @@
     $display("  fabric resets           %0d", total_fabric_resets);
     $display("  register checks         %0d", total_register_checks);
     $display("  AHB transfers           %0d", ahb.transfers);
+    $display("  AHB wait states         %0d", ahb.wait_states);
     $display("  rows and words gathered %0d, %0d", memory.rows_accepted, memory.words_sent);
     $display("  cycles with queue full  %0d", full_queue_cycles);
     $display("  detections that met a parameter crossing  %0d", crossing_detections);
@@ -697,6 +699,7 @@
   int          bus_kind = BUS_READ;
   logic [11:0] bus_address = '0;
   logic [31:0] bus_value = '0;
+  logic [11:0] bus_read_address = '0;
   logic [2:0]  bus_size = 3'd2;
   logic [31:0] bus_result = '0;
   int          bus_requested = 0;
@@ -708,19 +711,20 @@
     case (bus_kind)
       BUS_READ: ahb.read_word(bus_address, bus_result);
       BUS_WRITE: ahb.write_word(bus_address, bus_value, bus_size);
-      default: ahb.write_read_now(bus_address, bus_value, bus_result);
+      default: ahb.write_read_now(bus_address, bus_value, bus_read_address, bus_result);
     endcase
     bus_served = bus_requested;
   end
 
   task automatic bus(int kind, logic [11:0] address, logic [31:0] value, logic [2:0] size,
-                     output logic [31:0] result);
+                     input logic [11:0] read_address, output logic [31:0] result);
     while (bus_claimed) begin
       @(posedge fclk);
     end
     bus_claimed = 1;
     bus_kind = kind;
     bus_address = address;
+    bus_read_address = read_address;
     bus_value = value;
     bus_size = size;
     bus_requested++;
@@ -739,15 +743,16 @@
     realtime started;
     logic [31:0] unused;
     started = $realtime;
-    bus(BUS_WRITE, address, value, size, unused);
+    bus(BUS_WRITE, address, value, size, address, unused);
     shadow_write(address, value, size, started);
   endtask
 
-  // Write and read back in consecutive transfers, from the last fclk edge
-  task automatic reg_write_read(logic [11:0] address, logic [31:0] value, output logic [31:0] readback);
+  // Write, and read READ_ADDRESS in the next transfer, from the last fclk edge
+  task automatic reg_write_read(logic [11:0] address, logic [31:0] value, logic [11:0] read_address,
+                                output logic [31:0] readback);
     realtime started;
     started = $realtime;
-    bus(BUS_WRITE_READ, address, value, 3'd2, readback);
+    bus(BUS_WRITE_READ, address, value, 3'd2, read_address, readback);
     shadow_write(address, value, 3'd2, started);
   endtask
 
@@ -774,7 +779,11 @@
       end
       STRIDE: begin
         merged = (32'(stride_register) & ~mask) | (value & mask);
-        stride_register = merged[15:0];
+        if (merged[15:0] == 16'd0) begin
+          param_error = 1;
+        end else begin
+          stride_register = merged[15:0];
+        end
       end
       STATUS: begin
         if (mask[STATUS_PARAM_ERROR] && value[STATUS_PARAM_ERROR]) begin
@@ -786,7 +795,7 @@
   endfunction
 
   task automatic reg_read(logic [11:0] address, output logic [31:0] value);
-    bus(BUS_READ, address, 32'd0, 3'd2, value);
+    bus(BUS_READ, address, 32'd0, 3'd2, address, value);
   endtask
 
   task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
@@ -1204,7 +1213,7 @@
 
     $display("Registers: write and read back in consecutive transfers");
     @(posedge fclk);
-    reg_write_read(STRIDE, 32'h0000_0001, data);
+    reg_write_read(STRIDE, 32'h0000_0001, STRIDE, data);
     total_register_checks++;
     if (data[15:0] != 16'd1) begin
       fail($sformatf("STRIDE read in the transfer after its write gives %08h, expected 00000001", data));
@@ -1226,10 +1235,118 @@
     expect_register(DETECTIONS, 32'hffff_ffff, 32'(accepted_count), "DETECTIONS after traffic");
     expect_register(TARGETS, 32'hffff_ffff, 32'(records_received), "TARGETS after traffic");
 
+    stride_refusal();
+
     $display("Registers: STATUS around a lone descriptor, offered %0d cycle offsets after a core reset", STATUS_OFFSETS);
     status_sweep();
   endtask
 
+  // A STRIDE write whose merged value is 0 is ignored and sets param_error
+  task automatic expect_stride_refused(logic [15:0] kept, string what);
+    expect_register(STRIDE, 32'hffff_ffff, 32'(kept), $sformatf("zero STRIDE, %s", what));
+    expect_register(STATUS, 32'h1 << STATUS_PARAM_ERROR, 32'h1 << STATUS_PARAM_ERROR,
+                    $sformatf("zero STRIDE, %s, param_error", what));
+    if (stride_register != kept || !param_error) begin
+      fail($sformatf("zero STRIDE, %s: the register shadow holds stride %04h and param_error %0b", what,
+                     stride_register, param_error));
+    end
+    reg_write(STATUS, 32'h1 << STATUS_PARAM_ERROR);
+    expect_register(STATUS, 32'h1 << STATUS_PARAM_ERROR, 32'h0, $sformatf("zero STRIDE, %s, param_error cleared", what));
+  endtask
+
+  task automatic expect_stride_taken(logic [15:0] value, string what);
+    expect_register(STRIDE, 32'hffff_ffff, 32'(value), $sformatf("zero STRIDE, %s", what));
+    expect_register(STATUS, 32'h1 << STATUS_PARAM_ERROR, 32'h0, $sformatf("zero STRIDE, %s, param_error", what));
+    if (stride_register != value || param_error) begin
+      fail($sformatf("zero STRIDE, %s: the register shadow holds stride %04h and param_error %0b", what,
+                     stride_register, param_error));
+    end
+  endtask
+
+  task automatic stride_refusal();
+    logic [31:0] data;
+    $display("Registers: STRIDE writes whose merged value is 0");
+    expect_register(STATUS, 32'h1 << STATUS_PARAM_ERROR, 32'h0, "zero STRIDE, param_error before the writes");
+
+    // Refuse word and lower halfword writes of 0
+    reg_write(STRIDE, 32'h0000_1234);
+    expect_stride_taken(16'h1234, "word write of 1234");
+    reg_write(STRIDE, 32'h0000_0000);
+    expect_stride_refused(16'h1234, "word write of 0");
+    reg_write(STRIDE, 32'hffff_0000);
+    expect_stride_refused(16'h1234, "word write of ffff0000");
+    reg_write(STRIDE, 32'h0000_0000, 3'd1);
+    expect_stride_refused(16'h1234, "lower halfword write of 0");
+
+    // Take writes to bytes 2 and 3, which leave the stride as it is
+    reg_write(STRIDE + 12'd2, 32'h0000_0000, 3'd1);
+    expect_stride_taken(16'h1234, "upper halfword write of 0");
+    reg_write(STRIDE + 12'd2, 32'hffff_0000, 3'd1);
+    expect_stride_taken(16'h1234, "upper halfword write of ffff");
+    reg_write(STRIDE + 12'd2, 32'h0000_0000, 3'd0);
+    expect_stride_taken(16'h1234, "byte 2 write of 0");
+    reg_write(STRIDE + 12'd3, 32'h0000_0000, 3'd0);
+    expect_stride_taken(16'h1234, "byte 3 write of 0");
+
+    // Take a zero byte beside a nonzero one, refuse the second zero byte
+    reg_write(STRIDE, 32'h0000_0000, 3'd0);
+    expect_stride_taken(16'h1200, "byte 0 write of 0 beside byte 1 of 12");
+    reg_write(STRIDE + 12'd1, 32'h0000_0000, 3'd0);
+    expect_stride_refused(16'h1200, "byte 1 write of 0 beside byte 0 of 0");
+    reg_write(STRIDE, 32'h0000_0000, 3'd1);
+    expect_stride_refused(16'h1200, "lower halfword write of 0 on 1200");
+    reg_write(STRIDE, 32'h0000_1234);
+    reg_write(STRIDE + 12'd1, 32'h0000_0000, 3'd0);
+    expect_stride_taken(16'h0034, "byte 1 write of 0 beside byte 0 of 34");
+    reg_write(STRIDE, 32'h0000_0000, 3'd0);
+    expect_stride_refused(16'h0034, "byte 0 write of 0 beside byte 1 of 0");
+
+    // Refuse a second zero write while param_error is still set
+    reg_write(STRIDE, 32'h0000_0000);
+    reg_write(STRIDE, 32'h0000_0000, 3'd1);
+    expect_stride_refused(16'h0034, "two zero writes in a row");
+
+    // Read back in the transfer after a refused write
+    @(posedge fclk);
+    reg_write_read(STRIDE, 32'h0000_0000, STRIDE, data);
+    total_register_checks++;
+    if (data != 32'h0000_0034) begin
+      fail($sformatf("zero STRIDE, read in the transfer after a word write of 0 gives %08h, expected 00000034", data));
+    end
+    expect_stride_refused(16'h0034, "word write of 0 read back at once");
+    @(posedge fclk);
+    reg_write_read(STRIDE, 32'h0000_0000, STATUS, data);
+    total_register_checks++;
+    if (!data[STATUS_PARAM_ERROR]) begin
+      fail($sformatf("zero STRIDE, STATUS read in the transfer after a word write of 0 gives %08h, without param_error",
+                     data));
+    end
+    expect_stride_refused(16'h0034, "word write of 0 with STATUS read at once");
+    @(posedge fclk);
+    reg_write_read(STRIDE, 32'h0000_0056, STATUS, data);
+    total_register_checks++;
+    if (data[STATUS_PARAM_ERROR]) begin
+      fail($sformatf("zero STRIDE, STATUS read in the transfer after a word write of 56 gives %08h, with param_error",
+                     data));
+    end
+    expect_stride_taken(16'h0056, "word write of 56 with STATUS read at once");
+    expect_shadow("after the zero STRIDE writes");
+
+    // Run detections after a refused write, long enough after it that a
+    // zero stride would have reached the core
+    $display("Registers: %0d detections after a refused STRIDE write", STRIDE_DETECTIONS);
+    reg_write(STRIDE, 32'h0000_0123);
+    expect_stride_taken(16'h0123, "word write of 0123");
+    place_spectra(int'(stride_register));
+    reg_write(STRIDE, 32'h0000_0000);
+    expect_stride_refused(16'h0123, "word write of 0 before detections");
+    repeat (SNAPSHOT_FCLK) @(posedge fclk);
+    for (int i = 0; i < STRIDE_DETECTIONS; i++) begin
+      offer(pick_spectrum(ROBUST));
+    end
+    drain($sformatf("detections at stride %0d after a refused write", stride_register));
+  endtask
+
   // A lone descriptor in an idle block is queued for about one cycle before
   // dispatch. A core reset restarts the status crossing at a fixed point, so
   // stepping the offer by one cycle after each reset moves it across every
@@ -1581,7 +1698,7 @@
       // Write and read back in the first fclk cycle after the reset
       if (round % 2 == 0) begin
         set = other_pool_set(0);
-        reg_write_read(CFAR, parameter_values[set], data);
+        reg_write_read(CFAR, parameter_values[set], CFAR, data);
         total_register_checks++;
         if ((data & CFAR_FIELDS) != cfar_register) begin
           fail($sformatf("CFAR written in the first cycle after frst_n reads back %08h, expected %08h", data, cfar_register));
