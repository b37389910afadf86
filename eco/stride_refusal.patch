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
@@ -128,7 +128,11 @@
                     end
                 end
                 OFFSET_STRIDE: begin
-                    stride_next = stride_merged;
+                    if (stride_merged != 16'd0) begin
+                        stride_next = stride_merged;
+                    end else begin
+                        param_error_next = 1'b1;
+                    end
                 end
                 OFFSET_STATUS: begin
                     if (data_lanes[2] && ahb_wdata[16]) begin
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
@@ -774,7 +775,11 @@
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
@@ -1226,10 +1231,102 @@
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
+    reg_write_read(STRIDE, 32'h0000_0000, data);
+    total_register_checks++;
+    if (data != 32'h0000_0034) begin
+      fail($sformatf("zero STRIDE, read in the transfer after a word write of 0 gives %08h, expected 00000034", data));
+    end
+    expect_stride_refused(16'h0034, "word write of 0 read back at once");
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
