diff -ruN a/rtl/core/irc_accumulator.v b/rtl/core/irc_accumulator.v
--- a/rtl/core/irc_accumulator.v
+++ b/rtl/core/irc_accumulator.v
@@ -11,6 +11,7 @@
   output reg        init_done,
   output reg        clear_busy,
   output            busy,          // boundary update in progress
+  output            final_write,   // band 3's write of an update at the memories
   input             read_request,
   input      [8:0]  read_entry,
   input      [1:0]  read_band,
@@ -191,6 +192,10 @@
 
   assign busy = update_north || updating;
 
+  // Band 3's write is the only write to memory B that leaves the lower half
+  // unchanged. The memories take it at the next edge.
+  assign final_write = ram_enable_b && ram_write && !ram_mask_low;
+
   // The word in the arrival register is the one after the word in the north
   // register.
   wire [1:0]  field_select = read_3 ? read_band : band_count + {1'b0, north_valid};
diff -ruN a/rtl/core/irc_reg_bridge.v b/rtl/core/irc_reg_bridge.v
--- a/rtl/core/irc_reg_bridge.v
+++ b/rtl/core/irc_reg_bridge.v
@@ -15,6 +15,8 @@
   input              init_done,
   input              clear_busy,
   input              update_pending,  // a boundary update of the accumulators in flight
+  input              sweep_end,       // the last entry's update written
+  input              update_writing,  // an update's last write at the memories
   output             clear_start,
 
   input              seq_idle,
@@ -55,6 +57,7 @@
   reg  [31:0]  capture_wdata;
   reg  [15:0]  seg_len_code;    // SEG_LEN with bit 8 inverted
   reg          cmd_error;
+  reg          sweep_done;
   reg  [3:0]   band_ack;
   wire [127:0] band_rdata;
   reg  [31:0]  top_value;
@@ -216,10 +219,12 @@
   end
 
   // READ DATA
+  wire seq_busy = !seq_idle || update_pending || update_writing;
+
   always @(*) begin
     case (capture_addr[2:0])
       3'd0: top_value = {31'd0, run_enable};
-      3'd1: top_value = {27'd0, clear_busy, cmd_error, mismatch, !seq_idle, init_done};
+      3'd1: top_value = {25'd0, seq_busy, sweep_done, clear_busy, cmd_error, mismatch, !seq_idle, init_done};
       3'd2: top_value = {16'd0, seg_len};
       3'd3: top_value = {22'd0, {1'b0, seg_last_entry} + 10'd1};
       3'd4: top_value = {23'd0, seg_entry};
@@ -288,6 +293,20 @@
     end
   end
 
+  // An accepted clear wins over a set in the same cycle, because its pass
+  // starts after that update and zeroes the entry again.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sweep_done <= 1'b0;
+    end else if (clear_start) begin
+      sweep_done <= 1'b0;
+    end else if (sweep_end) begin
+      sweep_done <= 1'b1;
+    end else if (status_write && capture_wdata[5]) begin
+      sweep_done <= 1'b0;
+    end
+  end
+
   // SEGMENT SETTINGS
   irc_clock_gate u_seg_len_gate (
     .clk         (clk),
diff -ruN a/rtl/core/irc_sequencer.v b/rtl/core/irc_sequencer.v
--- a/rtl/core/irc_sequencer.v
+++ b/rtl/core/irc_sequencer.v
@@ -21,7 +21,8 @@
   output reg        power_boundary,  // P+4, error power
   output reg        power_store,
   output reg        power_active,
-  output            update_pending
+  output            update_pending,
+  output reg        last_update      // the update in flight is of entry last_entry
 );
 
   reg  [15:0] count;
@@ -198,6 +199,17 @@
 
   assign update_pending = store_1 || update;
 
+  // The entry is compared in the cycle after the boundary, because an arming
+  // from the next cycle on can change last_entry while the update is still
+  // on its way to the memories.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_update <= 1'b0;
+    end else if (store_1) begin
+      last_update <= (store_entry == last_entry);
+    end
+  end
+
   // PARTITION PORTS
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/core/irc_top.v b/rtl/core/irc_top.v
--- a/rtl/core/irc_top.v
+++ b/rtl/core/irc_top.v
@@ -61,6 +61,7 @@
   wire         clear_busy;
   wire         clear_start;
   wire         accum_busy;
+  wire         final_write;
   wire         accum_read;
   wire [8:0]   accum_entry;
   wire [1:0]   accum_band;
@@ -85,6 +86,7 @@
   wire         power_store;
   wire         power_active;
   wire         update_pending;
+  wire         last_update;
 
   wire [3:0]   negate;
   wire [39:0]  delay_minus_one;
@@ -557,6 +559,7 @@
     .init_done    (init_done),
     .clear_busy   (clear_busy),
     .busy         (accum_busy),
+    .final_write  (final_write),
     .read_request (accum_read),
     .read_entry   (accum_entry),
     .read_band    (accum_band),
@@ -587,7 +590,8 @@
     .power_boundary (power_boundary),
     .power_store    (power_store),
     .power_active   (power_active),
-    .update_pending (update_pending)
+    .update_pending (update_pending),
+    .last_update    (last_update)
   );
 
   // REGISTER PORT
@@ -624,6 +628,8 @@
     .init_done       (init_done),
     .clear_busy      (clear_busy),
     .update_pending  (update_pending || accum_busy),
+    .sweep_end       (last_update && final_write),
+    .update_writing  (final_write),
     .clear_start     (clear_start),
     .seq_idle        (!armed && !running),
     .run_enable      (run_enable),
