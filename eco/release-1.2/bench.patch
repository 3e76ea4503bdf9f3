diff -ruN a/tb/irc_tb.sv b/tb/irc_tb.sv
--- a/tb/irc_tb.sv
+++ b/tb/irc_tb.sv
@@ -80,6 +80,10 @@
   localparam logic [31:0] ST_MISMATCH = 32'h04;
   localparam logic [31:0] ST_CMD_ERROR = 32'h08;
   localparam logic [31:0] ST_CLEAR_BUSY = 32'h10;
+  localparam logic [31:0] ST_SWEEP_DONE = 32'h20;
+  localparam logic [31:0] ST_SEQ_BUSY = 32'h40;
+  localparam logic [31:0] ST_SEQ = ST_RUNNING | ST_SEQ_BUSY;
+  localparam logic [31:0] ST_FIELDS = 32'h7f;
 
   localparam logic [31:0] SEG_LEN_RESET = 32'd256;
   localparam logic [31:0] SEG_COUNT_RESET = 32'd1;
@@ -95,6 +99,7 @@
   int errors = 0;
   string test_name = "workload";
   string case_name = "";
+  string cases_dir = "tests/cases";
   real watchdog_ns = 200000.0;
 
   function automatic void error(input string text);
@@ -630,6 +635,8 @@
   bit mismatch_known;
   bit init_done_seen;
   bit seq_idle_known;
+  bit sweep_done_known;
+  bit sweep_done_value;
   bit seq_ever_armed;
   bit run_known;
   bit run_value;
@@ -652,6 +659,8 @@
     mismatch_known = 1'b0;
     init_done_seen = 1'b0;
     seq_idle_known = 1'b1;
+    sweep_done_known = 1'b1;
+    sweep_done_value = 1'b0;
     seq_ever_armed = 1'b0;
     run_known = 1'b1;
     run_value = 1'b0;
@@ -724,7 +733,7 @@
         mask = run_known ? 32'hffff_ffff : 32'hffff_fffe;
       end
       A_STATUS: begin
-        mask = 32'hffff_ffe0 | ST_CLEAR_BUSY;
+        mask = ~ST_FIELDS | ST_CLEAR_BUSY;
         if (init_done_seen) begin
           value |= ST_INIT_DONE;
           mask |= ST_INIT_DONE;
@@ -732,7 +741,12 @@
           mask |= ST_INIT_DONE;
         end
         if (seq_idle_known)
-          mask |= ST_RUNNING;
+          mask |= ST_SEQ;
+        if (sweep_done_known) begin
+          mask |= ST_SWEEP_DONE;
+          if (sweep_done_value)
+            value |= ST_SWEEP_DONE;
+        end
         if (mismatch_known)
           mask |= ST_MISMATCH;
         if (cmd_error_known) begin
@@ -1002,7 +1016,7 @@
 
   task automatic load_case(input string name);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {cases_dir, "/", name, "/"};
     stim_valid.delete();
     stim_data.delete();
     ops.delete();
@@ -1129,7 +1143,16 @@
   // RESET RUNS: CHECKS AFTER A RESET
 
   task automatic expect_status(input logic [31:0] want, input logic [31:0] mask, input string what);
-    expect_reg(A_STATUS, want, mask | 32'hffff_ffe0, what);
+    logic [31:0] full_want;
+    logic [31:0] full_mask;
+    full_want = want;
+    full_mask = mask | ~ST_FIELDS;
+    if (sweep_done_known && !(mask & ST_SWEEP_DONE)) begin
+      full_mask |= ST_SWEEP_DONE;
+      if (sweep_done_value)
+        full_want |= ST_SWEEP_DONE;
+    end
+    expect_reg(A_STATUS, full_want, full_mask, what);
   endtask
 
   task automatic clear_cmd_error();
@@ -1153,11 +1176,12 @@
       if (addr == A_CTRL) begin
         run_known = 1'b0;
         seq_idle_known = 1'b0;
+        sweep_done_known = 1'b0;
         seq_ever_armed = 1'b1;
       end
       return;
     end
-    expect_status(ST_CMD_ERROR, ST_CMD_ERROR | ST_INIT_DONE | ST_RUNNING | ST_CLEAR_BUSY, what);
+    expect_status(ST_CMD_ERROR, ST_CMD_ERROR | ST_INIT_DONE | ST_SEQ | ST_CLEAR_BUSY, what);
     clear_cmd_error();
   endtask
 
@@ -1235,39 +1259,39 @@
     write_reg(A_CTRL, 32'h1);
     seq_ever_armed = 1'b1;
     run_value = 1'b1;
-    expect_status(ST_RUNNING, ST_RUNNING | ST_CMD_ERROR, "RUN while idle arms the sequencer");
+    expect_status(ST_SEQ, ST_SEQ | ST_CMD_ERROR, "RUN while idle arms the sequencer");
     checked_read(A_CTRL, "RUN reads the accepted start");
     expect_reg(A_SEG_INDEX, 32'd0, 32'hffff_ffff, "SEG_INDEX while armed");
     write_reg(A_CTRL, 32'h1);
-    expect_status(ST_RUNNING, ST_RUNNING | ST_CMD_ERROR, "RUN while armed has no effect");
+    expect_status(ST_SEQ, ST_SEQ | ST_CMD_ERROR, "RUN while armed has no effect");
     plain_write(band_addr(band, R_TAP_WORD), ~word[31:0]);
     write_reg(band_addr(band, R_TAP_CMD), 32'h1);
     sh_tap_word[band] = word;
     checked_read(band_addr(band, R_TAP_WORD), "tap read while armed is performed");
     write_reg(band_addr(band, R_TAP_CMD), 32'h2);
-    expect_status(ST_RUNNING | ST_CMD_ERROR, ST_RUNNING | ST_CMD_ERROR, "tap write while armed is refused");
+    expect_status(ST_SEQ | ST_CMD_ERROR, ST_SEQ | ST_CMD_ERROR, "tap write while armed is refused");
     clear_cmd_error();
     write_reg(A_CTRL, 32'h3);
-    expect_status(ST_RUNNING | ST_CMD_ERROR, ST_RUNNING | ST_CMD_ERROR | ST_CLEAR_BUSY,
+    expect_status(ST_SEQ | ST_CMD_ERROR, ST_SEQ | ST_CMD_ERROR | ST_CLEAR_BUSY,
                   "RUN again is no error, clear while armed is refused");
     clear_cmd_error();
     checked_read(A_CTRL, "RUN after a refused clear");
     write_reg(A_CTRL, 32'h0);
     run_value = 1'b0;
-    expect_status(32'd0, ST_RUNNING | ST_CMD_ERROR, "RUN cleared while armed idles at once");
+    expect_status(32'd0, ST_SEQ | ST_CMD_ERROR, "RUN cleared while armed idles at once");
     checked_read(A_CTRL, "RUN reads the accepted stop");
     traffic = saved;
 
     // accumulator clear
     write_reg(A_CTRL, 32'h2);
-    expect_status(ST_CLEAR_BUSY, ST_CLEAR_BUSY | ST_CMD_ERROR | ST_RUNNING, "clear while idle is accepted");
+    expect_status(ST_CLEAR_BUSY, ST_CLEAR_BUSY | ST_CMD_ERROR | ST_SEQ, "clear while idle is accepted");
     write_reg(A_CTRL, 32'h1);
-    expect_status(ST_CLEAR_BUSY | ST_CMD_ERROR, ST_CLEAR_BUSY | ST_CMD_ERROR | ST_RUNNING,
+    expect_status(ST_CLEAR_BUSY | ST_CMD_ERROR, ST_CLEAR_BUSY | ST_CMD_ERROR | ST_SEQ,
                   "RUN during the clear is refused");
     clear_cmd_error();
     checked_read(A_CTRL, "RUN refused during the clear reads the last accepted value");
     expect_reg(12'h800 + 12'($urandom_range(2047)), 32'd0, 32'hffff_ffff, "accumulator read waits for the clear");
-    expect_status(32'd0, ST_CLEAR_BUSY | ST_RUNNING | ST_CMD_ERROR, "clear finished");
+    expect_status(32'd0, ST_CLEAR_BUSY | ST_SEQ | ST_CMD_ERROR, "clear finished");
     accum_zero = 1'b1;
 
     // mismatch
@@ -1338,6 +1362,7 @@
       run_value = 1'($urandom_range(1));
       write_reg(A_CTRL, {31'd0, run_value});
       seq_idle_known = 1'b0;
+      sweep_done_known = 1'b0;
       seq_ever_armed = 1'b1;
       cmd_error_known = 1'b0;
       taps_zero = 1'b0;
@@ -1386,6 +1411,7 @@
     write_reg(A_CTRL, 32'h1);
     run_value = 1'b1;
     seq_idle_known = 1'b0;
+    sweep_done_known = 1'b0;
     seq_ever_armed = 1'b1;
     taps_zero = 1'b0;
     accum_zero = 1'b0;
@@ -1908,7 +1934,8 @@
         refused++;
         if (raised >= final_edge + 2)
           error($sformatf("%s: refused, although raised %0d cycles after the boundary", what, raised - final_edge));
-        poll_reg(A_STATUS, 32'd0, ST_RUNNING, 64, {what, ", sweep ended"});
+        poll_reg(A_STATUS, 32'd0, ST_SEQ, 64, {what, ", sweep ended"});
+        expect_reg(A_STATUS, ST_SWEEP_DONE, ST_SWEEP_DONE, {what, ", refused, so the final boundary ends the sweep"});
         for (int k = 0; k < 4; k++) begin
           logic [31:0] power;
           read_reg(12'h800 + 12'(4 + k), power);
@@ -1917,12 +1944,14 @@
         end
         write_reg(A_STATUS, ST_CMD_ERROR);
         write_reg(A_CTRL, 32'h2);
+        expect_reg(A_STATUS, 32'd0, ST_SWEEP_DONE | ST_CMD_ERROR, {what, ", ACC_CLEAR accepted with SWEEP_DONE set"});
       end else begin
         accepted++;
         if (acked <= final_edge - 2)
           error($sformatf("%s: accepted, although acknowledged %0d cycles before the boundary", what, final_edge - acked));
       end
       poll_reg(A_STATUS, 32'd0, ST_CLEAR_BUSY | ST_RUNNING | ST_CMD_ERROR, 64, {what, ", clear finished"});
+      expect_reg(A_STATUS, 32'd0, ST_SWEEP_DONE | ST_SEQ_BUSY, {what, ", the clear is ordered after the final update"});
       clear_entries_zero(what);
     end
 
@@ -2061,6 +2090,691 @@
              SWAP_FIRST, SWAP_LAST, boundary);
   endtask
 
+  // STATUS RUNS: SWEEP_DONE AND SEQ_BUSY
+
+  // Each sweep is armed with the stream idle and then fed a valid sample in
+  // every cycle, so boundary 0 falls on the first all-valid capture and
+  // boundary j exactly j segments later. A STATUS read is sampled after the
+  // edge at which it was raised and before the edge at which its
+  // acknowledge is seen, and is judged only where that span lies wholly
+  // before or after the cycle in which a bit changes.
+  localparam int BUSY_FALL = 14;        // cycles from a final boundary to SEQ_BUSY = 0
+  localparam int DONE_RISE = 14;        // cycles from a storing boundary to SWEEP_DONE = 1
+
+  longint sweep_first = 0;
+  realtime sweep_first_ns = 0.0;
+  int sweep_len = 64;
+
+  function automatic longint boundary_at(input int j);
+    return sweep_first + longint'(j) * longint'(sweep_len);
+  endfunction
+
+  function automatic int segment_now();
+    return int'((clk_edges - sweep_first) / sweep_len);
+  endfunction
+
+  function automatic logic [11:0] accum_addr(input int entry, input int band);
+    return 12'h800 + 12'(4 * entry + band);
+  endfunction
+
+  task automatic read_status(output logic [31:0] got, output longint raised, output longint acked);
+    read_reg(A_STATUS, got);
+    raised = req_raised_edge;
+    acked = ack_rose_edge;
+  endtask
+
+  task automatic expect_entry(input int entry, input int band, input bit updated, output logic [31:0] got,
+                              input string what);
+    read_reg(accum_addr(entry, band), got);
+    if (updated && got == 32'd0)
+      error($sformatf("%s: ACCUM entry %0d band %0d reads 0, but a segment of that entry has ended", what, entry, band));
+    if (!updated && got != 32'd0)
+      error($sformatf("%s: ACCUM entry %0d band %0d reads %08h, but no segment of that entry was summed", what,
+                      entry, band, got));
+  endtask
+
+  // stopped, accumulators and SWEEP_DONE cleared
+  task automatic sweep_prepare(input int len, input int count);
+    traffic = T_IDLE;
+    wait_clk(LATENCY + 2);
+    write_reg(A_CTRL, 32'h0);
+    poll_reg(A_STATUS, 32'd0, ST_SEQ, 64, "sequencer stopped before a sweep");
+    write_reg(A_CTRL, 32'h2);
+    poll_reg(A_STATUS, 32'd0, ST_CLEAR_BUSY, 64, "accumulator clear before a sweep");
+    write_reg(A_STATUS, ST_SWEEP_DONE | ST_CMD_ERROR | ST_MISMATCH);
+    write_reg(A_SEG_LEN, 32'(len));
+    write_reg(A_SEG_COUNT, 32'(count));
+    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, "STATUS before a sweep");
+    sweep_len = len;
+  endtask
+
+  task automatic sweep_start(input bit done, input string what);
+    write_reg(A_CTRL, 32'h1);
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SEQ | (done ? ST_SWEEP_DONE : 32'd0), 32'hffff_ffff, {what, ", armed"});
+    wait_clk(12);
+    traffic = T_RANDOM;
+    do
+      @(clk_tick);
+    while (history[int'(clk_edges % 16)].valid != 4'hf);
+    sweep_first = clk_edges;
+    sweep_first_ns = clk_rise_ns;
+  endtask
+
+  // The stop is raised just after boundary j, so the sweep ends at j + 1.
+  task automatic stop_in_segment(input int j, input string what);
+    if (clk_edges > boundary_at(j))
+      error($sformatf("%s: boundary %0d passed before the stop was due", what, j));
+    while (clk_edges < boundary_at(j) + 4)
+      @(clk_tick);
+    write_reg(A_CTRL, 32'h0);
+    if (ack_rose_edge >= boundary_at(j + 1) - 2)
+      error($sformatf("%s: stop acknowledged %0d cycles after boundary %0d, too late for segment %0d", what,
+                      ack_rose_edge - boundary_at(j), j, j));
+  endtask
+
+  // Polls SEQ_BUSY after a stop whose final boundary is last. With clean
+  // set, SWEEP_DONE was 0 before that boundary and must stay 0 while
+  // SEQ_BUSY is 1.
+  task automatic wait_seq_idle(input int last, input bit clean, input bit done, input string what);
+    logic [31:0] got;
+    longint raised;
+    longint acked;
+    longint final_edge;
+    int n;
+    final_edge = boundary_at(last);
+    n = 0;
+    do begin
+      read_status(got, raised, acked);
+      n++;
+      if (acked <= final_edge && !got[1])
+        error($sformatf("%s: STATUS read %0d cycles before the final boundary gave %08h, RUNNING must be 1", what,
+                        final_edge - acked, got));
+      if (acked <= final_edge + BUSY_FALL && !got[6])
+        error($sformatf("%s: STATUS %08h in a read acknowledged %0d cycles from the final boundary, SEQ_BUSY must be 1",
+                        what, got, acked - final_edge));
+      if (raised >= final_edge + BUSY_FALL && got[6])
+        error($sformatf("%s: STATUS %08h in a read raised %0d cycles after the final boundary, SEQ_BUSY must be 0",
+                        what, got, raised - final_edge));
+      if (got[1] && !got[6])
+        error($sformatf("%s: STATUS %08h, RUNNING without SEQ_BUSY", what, got));
+      if (clean && got[6] && got[5])
+        error($sformatf("%s: STATUS %08h, SWEEP_DONE set while the final update is in flight", what, got));
+    end while (got[6] && n < 64);
+    if (got[6])
+      error($sformatf("%s: SEQ_BUSY still 1 after %0d reads", what, n));
+    else if (got !== (ST_INIT_DONE | (done ? ST_SWEEP_DONE : 32'd0)) && !(done && clean && got === ST_INIT_DONE))
+      error($sformatf("%s: STATUS %08h once SEQ_BUSY fell, expected %08h", what, got,
+                      ST_INIT_DONE | (done ? ST_SWEEP_DONE : 32'd0)));
+    if (done && !got[5])
+      expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", one cycle after SEQ_BUSY fell"});
+  endtask
+
+  // Full sweep of count segments. SWEEP_DONE rises after the last entry's
+  // boundary, and an ACCUM read raised once the bit is seen must find that
+  // entry updated. After the stop, the reads that follow SEQ_BUSY = 0 must
+  // hold every update of the run, so a later read of the final entry must
+  // not differ.
+  task automatic full_sweep(input int count, input int len);
+    string what;
+    logic [31:0] got;
+    longint raised;
+    longint acked;
+    logic [31:0] power [4];
+    logic [31:0] final_power [4];
+    logic [31:0] unused;
+    int reads_before;
+    int reads_after;
+    int last;
+    int final_entry;
+    what = $sformatf("sweep of %0d segments of %0d cycles", count, len);
+    sweep_prepare(len, count);
+    sweep_start(1'b0, what);
+
+    // SWEEP_DONE around the last entry's boundary
+    reads_before = 0;
+    reads_after = 0;
+    do begin
+      read_status(got, raised, acked);
+      if ((got & ~ST_SWEEP_DONE) !== (ST_INIT_DONE | ST_SEQ))
+        error($sformatf("%s: STATUS %08h while running, expected %08h apart from SWEEP_DONE", what, got,
+                        ST_INIT_DONE | ST_SEQ));
+      if (acked <= boundary_at(count) + DONE_RISE) begin
+        reads_before++;
+        if (got[5])
+          error($sformatf("%s: SWEEP_DONE set in a read acknowledged %0d cycles from boundary %0d, before its update",
+                          what, acked - boundary_at(count), count));
+      end else begin
+        reads_after++;
+        if (raised >= boundary_at(count) + DONE_RISE && !got[5])
+          error($sformatf("%s: SWEEP_DONE 0 in a read raised %0d cycles after boundary %0d", what,
+                          raised - boundary_at(count), count));
+      end
+    end while (!got[5] && raised < boundary_at(count) + DONE_RISE);
+    if (reads_before == 0)
+      error($sformatf("%s: no STATUS read fell before boundary %0d", what, count));
+
+    // reads raised after SWEEP_DONE was seen
+    for (int k = 3; k >= 0; k--)
+      expect_entry(count - 1, k, 1'b1, power[k], {what, ", read after SWEEP_DONE"});
+    if (count > 1)
+      expect_entry(0, $urandom_range(3), 1'b1, unused, {what, ", read after SWEEP_DONE"});
+    if (count < 512)
+      expect_entry(count, $urandom_range(3), 1'b0, unused, {what, ", entry past SEG_COUNT"});
+
+    // stop, then SEQ_BUSY
+    last = segment_now() + 2;
+    stop_in_segment(last - 1, what);
+    wait_seq_idle(last, 1'b0, 1'b1, what);
+    final_entry = (last - 1) % count;
+    for (int k = 3; k >= 0; k--)
+      expect_entry(final_entry, k, 1'b1, final_power[k], {what, ", read after SEQ_BUSY fell"});
+    wait_clk(2 * len + 64);
+    for (int k = 3; k >= 0; k--) begin
+      read_reg(accum_addr(final_entry, k), got);
+      if (got !== final_power[k])
+        error($sformatf("%s: ACCUM entry %0d band %0d read %08h once SEQ_BUSY fell, %08h later", what,
+                        final_entry, k, final_power[k], got));
+      read_reg(accum_addr(count - 1, k), got);
+      if (got < power[k])
+        error($sformatf("%s: ACCUM entry %0d band %0d fell from %08h to %08h", what, count - 1, k, power[k], got));
+    end
+    if (count == 512)
+      for (int i = 0; i < 4; i++)
+        expect_entry(1 + 170 * i, $urandom_range(3), 1'b1, unused, what);
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", after the stop"});
+    $display("%s: %0d STATUS reads before the last entry's boundary, SWEEP_DONE seen in read %0d after it",
+             what, reads_before, reads_after);
+  endtask
+
+  // SEG_COUNT is 4 at arming and written in segment 1. The sweep keeps 4,
+  // so SWEEP_DONE follows entry 3 whatever was written.
+  task automatic seg_count_in_sweep(input int written);
+    string what;
+    logic [31:0] got;
+    longint raised;
+    longint acked;
+    logic [31:0] unused;
+    int late;
+    int last;
+    what = $sformatf("SEG_COUNT 4 at arming, %0d written in segment 1", written);
+    sweep_prepare(256, 4);
+    sweep_start(1'b0, what);
+    while (clk_edges < boundary_at(1) + 8)
+      @(clk_tick);
+    write_reg(A_SEG_COUNT, 32'(written));
+    if (ack_rose_edge >= boundary_at(2) - 2)
+      error($sformatf("%s: the write was acknowledged after boundary 2", what));
+
+    // no set after entry 1, a set after entry 3
+    late = 0;
+    do begin
+      read_status(got, raised, acked);
+      if ((got & ~ST_SWEEP_DONE) !== (ST_INIT_DONE | ST_SEQ))
+        error($sformatf("%s: STATUS %08h while running, expected %08h apart from SWEEP_DONE", what, got,
+                        ST_INIT_DONE | ST_SEQ));
+      if (acked <= boundary_at(4) + DONE_RISE) begin
+        if (got[5])
+          error($sformatf("%s: SWEEP_DONE set in a read raised %0d cycles from boundary 2, entry 1 is not the last",
+                          what, raised - boundary_at(2)));
+        if (raised >= boundary_at(2) + DONE_RISE)
+          late++;
+      end else if (raised >= boundary_at(4) + DONE_RISE && !got[5]) begin
+        error($sformatf("%s: SWEEP_DONE 0 in a read raised %0d cycles after boundary 4, entry 3 is the last", what,
+                        raised - boundary_at(4)));
+      end
+    end while (raised < boundary_at(4) + DONE_RISE);
+    if (late == 0)
+      error($sformatf("%s: no STATUS read fell between entry 1's update and boundary 4", what));
+    for (int k = 0; k < 4; k++)
+      expect_entry(3, k, 1'b1, unused, what);
+
+    // stop, then every entry of the four
+    last = segment_now() + 2;
+    stop_in_segment(last - 1, what);
+    wait_seq_idle(last, 1'b0, 1'b1, what);
+    for (int entry = 0; entry < 8; entry++)
+      expect_entry(entry, entry % 4, entry < 4, unused, what);
+    expect_reg(A_SEG_COUNT, 32'(written), 32'hffff_ffff, {what, ", SEG_COUNT stored"});
+  endtask
+
+  // DELAY_0 and DELAY_1 of 300 give bands 3 and 0 a hold-off of 311 valid
+  // samples, longer than the 64-cycle segments, so those bands leave their
+  // entries unchanged and the sweep must still end with SWEEP_DONE.
+  task automatic short_last_segment();
+    string what;
+    logic [31:0] unused;
+    what = "segments shorter than the hold-off of bands 0 and 3";
+    sweep_prepare(64, 2);
+    write_reg(band_addr(0, R_DELAY), 32'd300);
+    write_reg(band_addr(1, R_DELAY), 32'd300);
+    traffic = T_RANDOM;
+    wait_clk(400);
+    traffic = T_IDLE;
+    wait_clk(LATENCY + 2);
+    sweep_start(1'b0, what);
+    stop_in_segment(1, what);
+    wait_seq_idle(2, 1'b1, 1'b1, what);
+    for (int entry = 0; entry < 2; entry++)
+      for (int k = 0; k < 4; k++)
+        expect_entry(entry, k, k == 1 || k == 2, unused, what);
+    write_reg(band_addr(0, R_DELAY), 32'd1);
+    write_reg(band_addr(1, R_DELAY), 32'd1);
+  endtask
+
+  task automatic stop_mid_sweep();
+    string what;
+    logic [31:0] power [4];
+    logic [31:0] got;
+    logic [31:0] unused;
+    what = "stop in segment 1 of 4";
+    sweep_prepare(200, 4);
+    sweep_start(1'b0, what);
+    stop_in_segment(1, what);
+    wait_seq_idle(2, 1'b1, 1'b0, what);
+    for (int k = 3; k >= 0; k--)
+      expect_entry(1, k, 1'b1, power[k], {what, ", read after SEQ_BUSY fell"});
+    for (int k = 0; k < 4; k++) begin
+      expect_entry(0, k, 1'b1, unused, what);
+      expect_entry(2 + k / 2, k, 1'b0, unused, what);
+    end
+    wait_clk(400);
+    for (int k = 0; k < 4; k++) begin
+      read_reg(accum_addr(1, k), got);
+      if (got !== power[k])
+        error($sformatf("%s: ACCUM entry 1 band %0d read %08h once SEQ_BUSY fell, %08h later", what, k,
+                        power[k], got));
+    end
+    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", SWEEP_DONE marks whole sweeps only"});
+  endtask
+
+  // A stop while armed idles the sequencer at once, stores nothing and
+  // leaves SWEEP_DONE as it was.
+  task automatic stop_while_armed(input bit done);
+    string what;
+    logic [31:0] unused;
+    logic [31:0] flags;
+    what = done ? "stop while armed with SWEEP_DONE set" : "stop while armed";
+    flags = done ? ST_SWEEP_DONE : 32'd0;
+    if (done) begin
+      traffic = T_IDLE;
+      expect_reg(A_STATUS, ST_INIT_DONE | flags, 32'hffff_ffff, {what, ", before arming"});
+    end else begin
+      sweep_prepare(64, 2);
+    end
+    write_reg(A_CTRL, 32'h1);
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SEQ | flags, 32'hffff_ffff, {what, ", armed"});
+    wait_clk(20);
+    write_reg(A_CTRL, 32'h0);
+    expect_reg(A_STATUS, ST_INIT_DONE | flags, 32'hffff_ffff, {what, ", SEQ_BUSY falls at once"});
+    if (!done)
+      for (int k = 0; k < 4; k++)
+        expect_entry(k / 2, k, 1'b0, unused, what);
+  endtask
+
+  // Needs SWEEP_DONE set and the sequencer idle.
+  task automatic status_writes();
+    string what;
+    what = "STATUS writes with SWEEP_DONE set";
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, what);
+    write_reg(A_STATUS, ST_FIELDS & ~ST_SWEEP_DONE);
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", bit 5 written 0"});
+    write_reg(A_STATUS, ST_SWEEP_DONE);
+    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", bit 5 written 1"});
+  endtask
+
+  // Needs SWEEP_DONE set and the sequencer idle.
+  task automatic clear_commands();
+    string what;
+    logic [31:0] unused;
+    what = "ACC_CLEAR with SWEEP_DONE set";
+    write_reg(A_CTRL, 32'h1);
+    write_reg(A_CTRL, 32'h3);
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SEQ | ST_CMD_ERROR | ST_SWEEP_DONE, 32'hffff_ffff,
+               {what, ", refused while armed"});
+    write_reg(A_CTRL, 32'h0);
+    write_reg(A_STATUS, ST_CMD_ERROR);
+    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", stopped again"});
+    write_reg(A_CTRL, 32'h2);
+    expect_reg(A_STATUS, ST_INIT_DONE, ~ST_CLEAR_BUSY, {what, ", accepted"});
+    poll_reg(A_STATUS, 32'd0, ST_CLEAR_BUSY, 64, what);
+    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", clear finished"});
+    expect_entry(1, $urandom_range(3), 1'b0, unused, what);
+  endtask
+
+  // With SEG_COUNT of 1 every boundary after the first sets SWEEP_DONE.
+  // Before boundary m the bit is seen set and cleared, then a clearing write
+  // is raised near the set of m, and the outcome is read half a segment
+  // later. A clear performed before the set leaves the bit at 1, one after
+  // it wipes the bit, and a later raise can never keep a set that an earlier
+  // one wiped, so over all tries the outcome falls from 1 to 0 once. The
+  // port cannot show in which cycle a write is performed, so the set winning
+  // over a clear in its own cycle only moves that step by one cycle.
+  localparam int RACE_SEG_LEN = 300;
+  localparam int RACE_FIRST_NS = -40;
+  localparam int RACE_LAST_NS = 240;
+
+  task automatic clear_against_set();
+    string what;
+    real position [$];
+    bit outcome [$];
+    logic [31:0] got;
+    logic [31:0] unused;
+    longint raised;
+    longint acked;
+    realtime target;
+    int status;
+    int m;
+    int kept;
+    int wiped;
+    real last_kept;
+    real first_wiped;
+    what = "clearing write against the set";
+    sweep_prepare(RACE_SEG_LEN, 1);
+    sweep_start(1'b0, what);
+    watchdog_ns = $realtime + 400000.0 + 0.2 * (RACE_LAST_NS - RACE_FIRST_NS + 10) * RACE_SEG_LEN * clk_period;
+    m = 0;
+    for (int offset = RACE_FIRST_NS; offset <= RACE_LAST_NS; offset += 10) begin
+      m += 2;
+
+      // set by boundary m - 1, then cleared
+      while (clk_edges < boundary_at(m - 1))
+        @(clk_tick);
+      do
+        read_status(got, raised, acked);
+      while (!got[5] && acked < boundary_at(m) - 100);
+      if (!got[5])
+        error($sformatf("%s: SWEEP_DONE not set by boundary %0d", what, m - 1));
+      write_reg(A_STATUS, ST_SWEEP_DONE);
+      read_status(got, raised, acked);
+      if (acked > boundary_at(m) - 8)
+        error($sformatf("%s: the clear before boundary %0d came too late", what, m));
+      if (acked <= boundary_at(m) + DONE_RISE && got !== (ST_INIT_DONE | ST_SEQ))
+        error($sformatf("%s: STATUS %08h after a clear in segment %0d, expected %08h", what, got, m - 1,
+                        ST_INIT_DONE | ST_SEQ));
+
+      // clear raised at the first reg_clk cycle from offset ns after boundary m
+      target = sweep_first_ns + real'(boundary_at(m) - sweep_first) * clk_period + real'(offset);
+      while ($realtime < target)
+        @(reg_tick);
+      xfer(1'b1, A_STATUS, ST_SWEEP_DONE, unused, status, 1'b1);
+      raised = req_raised_edge;
+      position.push_back(req_raised_at - sweep_first_ns - real'(boundary_at(m) - sweep_first) * clk_period);
+      acked = ack_rose_edge;
+      while (clk_edges < boundary_at(m) + RACE_SEG_LEN / 2)
+        @(clk_tick);
+      read_reg(A_STATUS, got);
+      if (ack_rose_edge > boundary_at(m + 1))
+        error($sformatf("%s: the outcome of boundary %0d was read after the next boundary", what, m));
+      outcome.push_back(got[5]);
+      if (acked <= boundary_at(m) + DONE_RISE && !got[5])
+        error($sformatf("%s: a clear acknowledged %0d cycles from boundary %0d, before its set, left SWEEP_DONE 0",
+                        what, acked - boundary_at(m), m));
+      if (raised >= boundary_at(m) + DONE_RISE && got[5])
+        error($sformatf("%s: a clear raised %0d cycles after boundary %0d, after its set, left SWEEP_DONE 1", what,
+                        raised - boundary_at(m), m));
+    end
+
+    // one step from kept to wiped
+    kept = 0;
+    wiped = 0;
+    last_kept = -1.0e9;
+    first_wiped = 1.0e9;
+    foreach (outcome[i])
+      if (outcome[i]) begin
+        kept++;
+        if (position[i] > last_kept)
+          last_kept = position[i];
+      end else begin
+        wiped++;
+        if (position[i] < first_wiped)
+          first_wiped = position[i];
+      end
+    if (kept == 0 || wiped == 0)
+      error($sformatf("%s: %0d tries kept the bit and %0d wiped it, the tries do not straddle the set", what, kept,
+                      wiped));
+    else if (last_kept > first_wiped)
+      error($sformatf("%s: a clear raised %0.1f ns after the boundary wiped the set, one raised at %0.1f ns did not",
+                      what, first_wiped, last_kept));
+    else
+      $display("%s: clears raised up to %0.1f ns after the boundary kept SWEEP_DONE, from %0.1f ns on cleared it (%0d tries)",
+               what, last_kept, first_wiped, outcome.size());
+    sweep_prepare(64, 1);
+  endtask
+
+  // reg_rst_n alone keeps SWEEP_DONE and the sequencer, rst_n clears both.
+  // Each reset is followed by a read raised in the first reg_clk cycle after
+  // its release.
+  task automatic resets_with_done();
+    string what;
+    logic [31:0] got;
+    int status;
+    what = "resets with SWEEP_DONE set";
+    sweep_prepare(64, 1);
+    sweep_start(1'b0, what);
+    stop_in_segment(1, what);
+    wait_seq_idle(2, 1'b0, 1'b1, what);
+
+    // reg_rst_n, sequencer idle
+    wait (!port_busy);
+    @(reg_tick);
+    reg_reset_pulse(4);
+    @(reg_tick);
+    xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
+    if (got !== (ST_INIT_DONE | ST_SWEEP_DONE))
+      error($sformatf("%s: STATUS in the first cycle after reg_rst_n reads %08h, expected %08h", what, got,
+                      ST_INIT_DONE | ST_SWEEP_DONE));
+
+    // reg_rst_n while running
+    traffic = T_IDLE;
+    wait_clk(LATENCY + 2);
+    sweep_start(1'b1, what);
+    wait_clk(100);
+    wait (!port_busy);
+    @(reg_tick);
+    reg_reset_pulse(4);
+    @(reg_tick);
+    xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
+    if (got !== (ST_INIT_DONE | ST_SEQ | ST_SWEEP_DONE))
+      error($sformatf("%s: STATUS in the first cycle after reg_rst_n while running reads %08h, expected %08h", what,
+                      got, ST_INIT_DONE | ST_SEQ | ST_SWEEP_DONE));
+
+    // rst_n while running
+    wait (!port_busy);
+    @(clk_tick);
+    clk_reset_pulse(4);
+    @(reg_tick);
+    xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
+    if (got !== 32'd0)
+      error($sformatf("%s: STATUS in the first cycle after rst_n reads %08h, expected 0", what, got));
+    poll_reg(A_STATUS, ST_INIT_DONE, ST_INIT_DONE, 4096, {what, ", init pass after rst_n"});
+    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", after the init pass"});
+    traffic = T_IDLE;
+  endtask
+
+  // The sweep ends at boundary 2, which stores the last entry, and the first
+  // STATUS read is raised at a new offset from it in each try. A read is
+  // sampled in a cycle that only grows with the time it is raised, so reads
+  // with different values must be ordered by that time: RUNNING falls at
+  // the boundary, and 14 cycles later SEQ_BUSY falls in the cycle in which
+  // SWEEP_DONE rises. No read may show both bits 0, and the first reads
+  // that show each change are raised within one clk period of each other.
+  localparam int POLL_FIRST_NS = -160;
+  localparam int POLL_LAST_NS = 240;
+
+  task automatic stop_and_poll();
+    string what;
+    logic [31:0] got;
+    logic [31:0] unused;
+    realtime target;
+    real position;
+    real last_running;
+    real first_stopped;
+    real last_busy;
+    real first_idle;
+    real last_clean;
+    real first_done;
+    real first_gap;
+    real last_gap;
+    int held;
+    int status;
+    sweep_prepare(64, 2);
+    last_running = -1.0e9;
+    first_stopped = 1.0e9;
+    last_busy = -1.0e9;
+    first_idle = 1.0e9;
+    last_clean = -1.0e9;
+    first_done = 1.0e9;
+    first_gap = 1.0e9;
+    last_gap = -1.0e9;
+    held = 0;
+    for (int offset = POLL_FIRST_NS; offset <= POLL_LAST_NS; offset += 10) begin
+      what = $sformatf("stop at the last entry, first read from %0d ns after the final boundary", offset);
+      traffic = T_IDLE;
+      wait_clk(LATENCY + 2);
+      write_reg(A_STATUS, ST_SWEEP_DONE);
+      sweep_start(1'b0, what);
+      stop_in_segment(1, what);
+      target = sweep_first_ns + real'(boundary_at(2) - sweep_first) * clk_period + real'(offset);
+      while ($realtime < target)
+        @(reg_tick);
+      xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
+      position = req_raised_at - target + real'(offset);
+      if (got[1]) begin
+        if (position > last_running)
+          last_running = position;
+      end else if (position < first_stopped) begin
+        first_stopped = position;
+      end
+      if (got[6]) begin
+        if (position > last_busy)
+          last_busy = position;
+      end else if (position < first_idle) begin
+        first_idle = position;
+      end
+      if (!got[5]) begin
+        if (position > last_clean)
+          last_clean = position;
+      end else if (position < first_done) begin
+        first_done = position;
+      end
+      if (!got[6] && !got[5]) begin
+        if (position < first_gap)
+          first_gap = position;
+        if (position > last_gap)
+          last_gap = position;
+      end
+      if (got[6] && !got[1])
+        held++;
+      if (got[6] && got[5])
+        error($sformatf("%s: STATUS %08h, SWEEP_DONE set while the final update is in flight", what, got));
+      wait_seq_idle(2, 1'b1, 1'b1, what);
+      expect_entry(1, 3, 1'b1, unused, {what, ", read after SEQ_BUSY fell"});
+    end
+
+    what = "STATUS polled from the final boundary";
+    if (last_running > first_stopped)
+      error($sformatf("%s: RUNNING read 0 when raised at %0.1f ns and 1 at %0.1f ns", what, first_stopped,
+                      last_running));
+    if (last_busy > first_idle)
+      error($sformatf("%s: SEQ_BUSY read 0 when raised at %0.1f ns and 1 at %0.1f ns", what, first_idle, last_busy));
+    if (last_clean > first_done)
+      error($sformatf("%s: SWEEP_DONE read 1 when raised at %0.1f ns and 0 at %0.1f ns", what, first_done,
+                      last_clean));
+    if (last_gap >= first_gap)
+      error($sformatf("%s: SEQ_BUSY and SWEEP_DONE both 0 in reads raised from %0.1f ns to %0.1f ns",
+                      what, first_gap, last_gap));
+    if (first_done - first_idle >= clk_period || first_idle - first_done >= clk_period)
+      error($sformatf("%s: SEQ_BUSY 0 from %0.1f ns but SWEEP_DONE 1 from %0.1f ns, not one cycle", what,
+                      first_idle, first_done));
+    if (held == 0)
+      error($sformatf("%s: no read found SEQ_BUSY held after RUNNING fell", what));
+    $display("%s: RUNNING 0 from %0.1f ns, SEQ_BUSY 0 from %0.1f ns, SWEEP_DONE 1 from %0.1f ns, %0d reads in between",
+             what, first_stopped, first_idle, first_done, held);
+  endtask
+
+  // A sweep of two entries is stopped in its last segment with SEG_COUNT
+  // rewritten to 4, and RUN = 1 is raised at a new offset from the final
+  // boundary in each try. Whether the sequencer arms again while the final
+  // update is in flight or not, that update is judged by the SEG_COUNT of
+  // the run that stored it and must set SWEEP_DONE.
+  localparam int REARM_SEG_LEN = 200;
+  localparam int REARM_FIRST = -12;
+  localparam int REARM_LAST = 16;
+
+  task automatic rearm_in_flight();
+    string what;
+    logic [31:0] got;
+    longint raised;
+    longint acked;
+    int rearmed;
+    sweep_prepare(REARM_SEG_LEN, 2);
+    rearmed = 0;
+    for (int offset = REARM_FIRST; offset <= REARM_LAST; offset += 2) begin
+      what = $sformatf("RUN raised %0d cycles from the final boundary", offset);
+      traffic = T_IDLE;
+      wait_clk(LATENCY + 2);
+      write_reg(A_STATUS, ST_SWEEP_DONE);
+      write_reg(A_SEG_COUNT, 32'd2);
+      sweep_start(1'b0, what);
+      while (clk_edges < boundary_at(1) + 4)
+        @(clk_tick);
+      write_reg(A_SEG_COUNT, 32'd4);
+      write_reg(A_CTRL, 32'h0);
+      while (clk_edges < boundary_at(2) + offset)
+        @(clk_tick);
+      write_reg(A_CTRL, 32'h1);
+      raised = req_raised_edge;
+      acked = ack_rose_edge;
+      while (clk_edges < boundary_at(2) + 2 * DONE_RISE + 20)
+        @(clk_tick);
+      read_reg(A_STATUS, got);
+      if (!got[5])
+        error($sformatf("%s: STATUS %08h, the final update of entry 1 must set SWEEP_DONE", what, got));
+      if (got[1] && acked <= boundary_at(2))
+        error($sformatf("%s: STATUS %08h, RUN = 1 performed while running must leave the stop in force", what, got));
+      if (got[1] && raised <= boundary_at(2) + 6)
+        rearmed++;
+      write_reg(A_CTRL, 32'h0);
+      poll_reg(A_STATUS, 32'd0, ST_SEQ, 64, {what, ", stopped"});
+      expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", stopped"});
+    end
+    $display("RUN again against the final update: %0d tries armed again within 6 cycles of the boundary", rearmed);
+    if (rearmed == 0)
+      error("RUN again against the final update: no try armed while the update was in flight");
+  endtask
+
+  task automatic status_tests();
+    int saved;
+    saved = valid_percent;
+    valid_percent = 100;
+    unequal_per_mille = 0;
+    traffic = T_IDLE;
+    watchdog_ns = $realtime + 2000000.0;
+    wait_clk(LATENCY + 2);
+    write_reg(A_NEGATE, 32'h0);
+    for (int k = 0; k < 4; k++) begin
+      write_reg(band_addr(k, R_LMS), LMS_RESET);
+      write_reg(band_addr(k, R_DELAY), 32'd1);
+    end
+
+    stop_while_armed(1'b0);
+    full_sweep(1, 64);
+    status_writes();
+    full_sweep(2, 64);
+    stop_while_armed(1'b1);
+    clear_commands();
+    full_sweep(512, 64);
+    seg_count_in_sweep(2);
+    seg_count_in_sweep(8);
+    short_last_segment();
+    stop_mid_sweep();
+    stop_and_poll();
+    rearm_in_flight();
+    clear_against_set();
+    resets_with_done();
+    valid_percent = saved;
+  endtask
+
   // MAIN
 
   function automatic int unsigned name_seed(input string s);
@@ -2074,6 +2788,7 @@
   initial begin
     int unsigned seed;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_dir));
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = "short";
       if (test_name == "workload")
@@ -2084,7 +2799,7 @@
     void'($urandom(seed));
     $display("test %s, case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, clk_period);
 
-    if (test_name == "workload" || test_name == "stream") begin
+    if (test_name == "workload" || test_name == "stream" || test_name == "status") begin
       power_on_reset();
     end else if (test_name == "reset_clk" || test_name == "reset_reg" || test_name == "reset_both") begin
       run_reset(test_name == "reset_clk" ? RK_CLK : (test_name == "reset_reg" ? RK_REG : RK_BOTH));
@@ -2097,6 +2812,8 @@
       clear_against_last_boundary();
       tap_reads_against_boundaries();
     end
+    if (test_name == "status")
+      status_tests();
     if (test_name == "workload")
       report_throughput();
     wait_clk(4);
