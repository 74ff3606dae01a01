--- a/tb/plumbago_tb.sv
+++ b/tb/plumbago_tb.sv
@@ -21,6 +21,9 @@
   localparam logic [11:0] AddrIrqEnable = 12'h010;
   localparam logic [11:0] AddrCounters = 12'h020;
   localparam logic [31:0] IdValue = 32'h5042_5344;
+  localparam logic [3:0] MetalRevision = 4'd1;
+  localparam logic [31:0] EnableMask = 32'h7F;
+  localparam int StoppedBit = 6;
 
   localparam int OrderTogether = 0;
   localparam int OrderAddressFirst = 1;
@@ -322,6 +325,8 @@
   // Register bus monitor
   // A response needs a request taken at an earlier edge and not yet answered.
   // Requests taken at edges 0 and 1 of a bus reset are dropped with it.
+  // No error counter can reach 0xFFFFFFFF within a run, so every IRQ_STATUS
+  // read must show bit 6 clear.
   int writes_pending = 0;
   int aw_unpaired = 0;
   int w_unpaired = 0;
@@ -329,6 +334,7 @@
   longint last_ar_edge = -1;
   longint last_write_edge = -1;
   longint last_write_clk = -1;
+  logic [11:0] read_address = '0;
 
   always @(posedge axil_clk) begin
     if (axil_armed && axil_rst_n && !axil_quiet) begin
@@ -354,8 +360,14 @@
       if (s_axil_arvalid && s_axil_arready_q) begin
         reads_pending++;
         last_ar_edge = axil_edge;
+        read_address = s_axil_araddr;
+      end
+      if (s_axil_rvalid_q && s_axil_rready && reads_pending > 0) begin
+        reads_pending--;
+        if (read_address == AddrIrqStatus && s_axil_rdata_q[StoppedBit] !== 1'b0)
+          bench_error($sformatf("IRQ_STATUS %h: bit 6 set with no error counter stopped",
+                                s_axil_rdata_q));
       end
-      if (s_axil_rvalid_q && s_axil_rready && reads_pending > 0) reads_pending--;
     end
   end
 
@@ -601,7 +613,7 @@
     if (address == AddrIrqEnable) begin
       for (int b = 0; b < 4; b++)
         if (strobe[b]) enable_shadow[8*b +: 8] = data[8*b +: 8];
-      enable_shadow &= 32'h3F;
+      enable_shadow &= EnableMask;
     end
   endtask
 
@@ -859,8 +871,11 @@
     lane_count = int'(config_word[3:0]);
     if (config_word[31:16] != 16'd4096)
       bench_error($sformatf("CONFIG %h: largest sorted block is not 4096", config_word));
-    if (config_word[15:4] != 0)
+    if (config_word[15:8] != 0)
       bench_error($sformatf("CONFIG %h: reserved bits set", config_word));
+    if (config_word[7:4] != MetalRevision)
+      bench_error($sformatf("CONFIG %h: metal revision %0d, want %0d",
+                            config_word, config_word[7:4], MetalRevision));
     if (lane_count == 0 || lane_count > 8)
       bench_error($sformatf("CONFIG %h: lane count out of range", config_word));
   endtask
@@ -936,7 +951,7 @@
     stall_mode = 1'b1;
     start_run(32, 16);
     read_config();
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
     run_cases('{"small", "errors", "chance_markers", "tables", "truncated", "chance_blocks"},
               "back_to_back");
   endtask
@@ -946,20 +961,20 @@
     logic [5:0] remaining;
     start_run(32, 16);
     read_config();
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
     run_cases('{"errors"}, "errors");
     run_cases('{"truncated"}, "truncated");
     if (expected_irq == 0) bench_error("errors: case sets no IRQ_STATUS bit");
     if (irq_q !== 1'b1) bench_error("errors: irq_q low with status and enable set");
 
     // mask each bit in turn
-    for (int b = 0; b < 6; b++) begin
+    for (int b = 0; b <= StoppedBit; b++) begin
       axil_write(AddrIrqEnable, 32'(1 << b));
       check_irq($sformatf("errors, enable bit %0d", b));
     end
 
     // clear one bit at a time
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
     remaining = expected_irq;
     for (int b = 0; b < 6; b++) begin
       axil_write(AddrIrqStatus, 32'(1 << b));
@@ -1010,7 +1025,11 @@
 
     // IRQ_ENABLE, full and partial writes
     axil_write(AddrIrqEnable, 32'hFFFF_FFFF);
-    expect_read(AddrIrqEnable, 32'h3F, "IRQ_ENABLE all ones");
+    expect_read(AddrIrqEnable, EnableMask, "IRQ_ENABLE all ones");
+    axil_write(AddrIrqEnable, 32'hFFFF_FFBF);
+    expect_read(AddrIrqEnable, 32'h3F, "IRQ_ENABLE bit 6 cleared");
+    axil_write(AddrIrqEnable, 32'h40);
+    expect_read(AddrIrqEnable, 32'h40, "IRQ_ENABLE bit 6 alone");
     axil_write(AddrIrqEnable, 32'h0);
     expect_read(AddrIrqEnable, 32'h0, "IRQ_ENABLE zero");
     axil_write(AddrIrqEnable, 32'h2A, 4'h0);
@@ -1047,7 +1066,7 @@
       any_aligned |= aligned;
     end
     if (!any_aligned) $display("NOTE IRQ_ENABLE read and write never taken in one cycle");
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
 
     // events, then read-only registers keep their values
     run_cases('{"errors"}, "errors");
@@ -1066,6 +1085,8 @@
     check_irq("IRQ_STATUS with no strobe");
     axil_write(AddrIrqStatus, 32'hFFFF_FFFF, 4'hE);
     check_irq("IRQ_STATUS with lanes 3 to 1");
+    axil_write(AddrIrqStatus, 32'(1 << StoppedBit));
+    check_irq("IRQ_STATUS W1C of bit 6 while clear");
     axil_write(AddrIrqStatus, 32'hFFFF_FFC0);
     check_irq("IRQ_STATUS ones above bit 5");
     for (int b = 5; b >= 0; b -= 2) begin
@@ -1162,7 +1183,7 @@
     stall_mode = 1'b1;
     start_run(32, 16);
     read_config();
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
 
     // first reset: falls in the cycle before a beat, both packets open
     clear_cases();
@@ -1305,7 +1326,7 @@
     stall_mode = 1'b1;
     start_run(32, 16);
     read_config();
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
     clear_cases();
     load_case("tables");
     fork
@@ -1432,7 +1453,7 @@
 
     // core reset falling at each clk edge around an IRQ_STATUS write
     offsets_seen = 0;
-    axil_write(AddrIrqEnable, 32'h3F);
+    axil_write(AddrIrqEnable, EnableMask);
     for (int offset = -2; offset <= 7; offset++) begin
       @(axil_tick);
       write_edge = clk_edge + 4;
