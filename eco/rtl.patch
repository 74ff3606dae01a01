--- a/rtl/top/event_counters.sv
+++ b/rtl/top/event_counters.sv
@@ -19,7 +19,7 @@
 
   // Interrupt clear from the register bus, one per toggle
   input  logic                 clear_toggle,
-  input  logic [5:0]           clear_mask,
+  input  logic [6:0]           clear_mask,
 
   output logic [31:0]          streams_ok,
   output logic [31:0]          streams_failed,
@@ -30,7 +30,7 @@
   output logic [31:0]          format_errors,
   output logic [31:0]          candidates_discarded,
   output logic [31:0]          bytes_out,
-  output logic [5:0]           irq_status,
+  output logic [6:0]           irq_status,
   output logic                 status_busy,
   output logic [NUM_LANES-1:0] status_lanes_busy
 );
@@ -45,8 +45,11 @@
   logic       candidate_discarded;
   logic [3:0] bytes;
   logic       clear_seen;
-  logic [5:0] clear;
-  logic [5:0] set;
+  logic [6:0] clear;
+  logic [6:0] set;
+  logic [4:0] last_count;
+  logic [4:0] saturated;
+  logic [4:0] counted;
 
   // Event input stage
   always_ff @(posedge clk) begin
@@ -78,6 +81,32 @@
     status_lanes_busy <= lanes_busy;
   end
 
+  // Error counters about to take their last value
+  // A counter's flag is set as it reaches 0xFFFFFFFF, from the value one count
+  // earlier, so that no 32-bit compare sits in the counter's own loop.
+  assign last_count[0] = stream_failed && streams_failed == 32'hFFFF_FFFE;
+  assign last_count[1] = block_crc_error && block_crc_errors == 32'hFFFF_FFFE;
+  assign last_count[2] = stream_crc_error && stream_crc_errors == 32'hFFFF_FFFE;
+  assign last_count[3] = decode_error && decode_errors == 32'hFFFF_FFFE;
+  assign last_count[4] = format_error && format_errors == 32'hFFFF_FFFE;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      saturated <= '0;
+    else
+      saturated <= saturated | last_count;
+  end
+
+  // Error events as their counters take them, registered beside the event
+  // input stage, so that the counters' carry chains start at a register
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      counted <= '0;
+    else
+      counted <= {event_format_error, event_decode_error, event_stream_crc_error, event_block_crc_error,
+                  event_stream_failed} & ~(saturated | last_count);
+  end
+
   // Counters
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -92,12 +121,12 @@
       bytes_out            <= '0;
     end else begin
       streams_ok           <= streams_ok + {31'd0, stream_ok};
-      streams_failed       <= streams_failed + {31'd0, stream_failed};
+      streams_failed       <= streams_failed + {31'd0, counted[0]};
       blocks_ok            <= blocks_ok + {31'd0, block_ok};
-      block_crc_errors     <= block_crc_errors + {31'd0, block_crc_error};
-      stream_crc_errors    <= stream_crc_errors + {31'd0, stream_crc_error};
-      decode_errors        <= decode_errors + {31'd0, decode_error};
-      format_errors        <= format_errors + {31'd0, format_error};
+      block_crc_errors     <= block_crc_errors + {31'd0, counted[1]};
+      stream_crc_errors    <= stream_crc_errors + {31'd0, counted[2]};
+      decode_errors        <= decode_errors + {31'd0, counted[3]};
+      format_errors        <= format_errors + {31'd0, counted[4]};
       candidates_discarded <= candidates_discarded + {31'd0, candidate_discarded};
       bytes_out            <= bytes_out + {28'd0, bytes};
     end
@@ -110,8 +139,8 @@
     clear_seen <= clear_toggle;
   end
 
-  assign clear = clear_toggle != clear_seen ? clear_mask : 6'd0;
-  assign set   = {format_error, decode_error, stream_crc_error, block_crc_error, stream_failed, stream_ok};
+  assign clear = clear_toggle != clear_seen ? clear_mask : 7'd0;
+  assign set   = {|last_count, format_error, decode_error, stream_crc_error, block_crc_error, stream_failed, stream_ok};
 
   always_ff @(posedge clk) begin
     if (!reset_n)
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -62,7 +62,7 @@
   localparam logic [9:0] BYTES_OUT_ADDRESS            = 10'h010;
 
   localparam logic [31:0] ID_VALUE     = 32'h5042_5344;
-  localparam logic [31:0] CONFIG_VALUE = {16'd4096, 12'd0, 4'(NUM_LANES)};
+  localparam logic [31:0] CONFIG_VALUE = {16'd4096, 8'd0, 4'd1, 4'(NUM_LANES)};
 
   logic                 bus_enable;
   logic [31:0]          streams_ok;
@@ -74,12 +74,12 @@
   logic [31:0]          format_errors;
   logic [31:0]          candidates_discarded;
   logic [31:0]          bytes_out;
-  logic [5:0]           irq_status;
+  logic [6:0]           irq_status;
   logic                 status_busy;
   logic [NUM_LANES-1:0] status_lanes_busy;
   logic                 clear_toggle;
-  logic [5:0]           clear_mask;
-  logic [5:0]           irq_enable;
+  logic [6:0]           clear_mask;
+  logic [6:0]           irq_enable;
   logic                 irq_pending;
 
   event_counters #(
@@ -122,7 +122,7 @@
   logic        data_held;
   logic        write_response;
   logic [9:0]  write_address;
-  logic [5:0]  write_data;
+  logic [6:0]  write_data;
   logic        write_low_byte;
   logic        write_now;
 
@@ -156,7 +156,7 @@
     if (s_axil_awvalid && s_axil_awready)
       write_address <= s_axil_awaddr[11:2];
     if (s_axil_wvalid && s_axil_wready) begin
-      write_data     <= s_axil_wdata[5:0];
+      write_data     <= s_axil_wdata[6:0];
       write_low_byte <= s_axil_wstrb[0];
     end
   end
@@ -190,8 +190,8 @@
       ID_ADDRESS:                   read_value = ID_VALUE;
       CONFIG_ADDRESS:               read_value = CONFIG_VALUE;
       STATUS_ADDRESS:               read_value = {16'd0, 8'(status_lanes_busy), 7'd0, status_busy};
-      IRQ_STATUS_ADDRESS:           read_value = {26'd0, irq_status};
-      IRQ_ENABLE_ADDRESS:           read_value = {26'd0, irq_enable};
+      IRQ_STATUS_ADDRESS:           read_value = {25'd0, irq_status};
+      IRQ_ENABLE_ADDRESS:           read_value = {25'd0, irq_enable};
       STREAMS_OK_ADDRESS:           read_value = streams_ok;
       STREAMS_FAILED_ADDRESS:       read_value = streams_failed;
       BLOCKS_OK_ADDRESS:            read_value = blocks_ok;
