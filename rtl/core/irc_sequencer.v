// Segment sequencer and the boundary strobes derived from it.
module irc_sequencer (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [3:0]  stream_valid,    // chn_valid at S0
  input             arm,
  input             stop,
  input      [15:0] seg_len,
  input      [8:0]  seg_last_entry,
  output reg        armed,
  output reg        running,
  output reg        run_enable,
  output reg [8:0]  current_entry,
  output reg        boundary,        // P+1
  output reg        seg_start,       // P+2, partition ports
  output reg        seg_run,
  output reg [8:0]  seg_index,
  output reg        update,          // P+2, accumulator read-ahead
  output reg [8:0]  store_entry,     // entry of the segment that ended
  output reg        power_boundary,  // P+4, error power
  output reg        power_store,
  output reg        power_active,
  output            update_pending,
  output reg        last_update      // the update in flight is of entry last_entry
);

  reg  [15:0] count;
  reg  [15:0] length;
  reg  [8:0]  last_entry;
  reg  [8:0]  next_entry;
  reg         store_1;
  reg         final_1;
  reg         boundary_2;
  reg         final_2;
  reg         boundary_3;
  reg         store_3;
  reg         final_3;

  wire        settings_clk;
  wire        count_clk;
  wire        entry_clk;
  wire        store_entry_clk;

  // BOUNDARY DECISION (cycle P, from the S0 valids)
  wire count_done = (count == 16'd1);
  wire first_boundary = armed && count_done && (&stream_valid) && !stop;
  wire next_boundary = running && count_done;
  wire boundary_now = first_boundary || next_boundary;
  wire final_now = next_boundary && !run_enable;
  wire advance = arm || (boundary_now && !final_now);

  // STATE
  // A stop while armed wins over a first boundary in the same cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (stop || first_boundary) begin
      armed <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (first_boundary) begin
      running <= 1'b1;
    end else if (final_now) begin
      running <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
    end else if (arm) begin
      run_enable <= 1'b1;
    end else if (stop) begin
      run_enable <= 1'b0;
    end
  end

  // SETTINGS TAKEN AT ARMING
  irc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (arm),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 16'd0;
      last_entry <= 9'd0;
    end else begin
      length <= seg_len;
      last_entry <= seg_last_entry;
    end
  end

  // CYCLE COUNTER
  // Loaded with 9 at arming so that it reaches 1 eight cycles later, and with
  // SEG_LEN at each boundary so that the next one falls SEG_LEN cycles on.
  irc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (arm || boundary_now || ((armed || running) && !count_done)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (arm) begin
      count <= 16'd9;
    end else if (boundary_now) begin
      count <= length;
    end else begin
      count <= count - 16'd1;
    end
  end

  // ENTRIES
  irc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_entry <= 9'd0;
      next_entry <= 9'd0;
    end else if (arm) begin
      current_entry <= 9'd0;
      next_entry <= 9'd0;
    end else begin
      current_entry <= next_entry;
      next_entry <= (next_entry == last_entry) ? 9'd0 : next_entry + 9'd1;
    end
  end

  irc_clock_gate u_store_entry_gate (
    .clk         (clk),
    .enable      (next_boundary),
    .test_enable (scan_en),
    .gated_clk   (store_entry_clk)
  );

  always @(posedge store_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_entry <= 9'd0;
    end else begin
      store_entry <= current_entry;
    end
  end

  // STROBES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      store_1 <= 1'b0;
      final_1 <= 1'b0;
      boundary_2 <= 1'b0;
      update <= 1'b0;
      final_2 <= 1'b0;
      boundary_3 <= 1'b0;
      store_3 <= 1'b0;
      final_3 <= 1'b0;
      power_boundary <= 1'b0;
      power_store <= 1'b0;
    end else begin
      boundary <= boundary_now;
      store_1 <= next_boundary;
      final_1 <= final_now;
      boundary_2 <= boundary;
      update <= store_1;
      final_2 <= final_1;
      boundary_3 <= boundary_2;
      store_3 <= update;
      final_3 <= final_2;
      power_boundary <= boundary_3;
      power_store <= store_3;
    end
  end

  // Changes at edge P+4, after the last square of the ending segment has
  // been added and while power_boundary clears the sums.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_active <= 1'b0;
    end else if (boundary_3) begin
      power_active <= !final_3;
    end
  end

  assign update_pending = store_1 || update;

  // The entry is compared in the cycle after the boundary, because an arming
  // from the next cycle on can change last_entry while the update is still
  // on its way to the memories.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_update <= 1'b0;
    end else if (store_1) begin
      last_update <= (store_entry == last_entry);
    end
  end

  // PARTITION PORTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_start <= 1'b0;
      seg_run <= 1'b0;
      seg_index <= 9'd0;
    end else begin
      seg_start <= boundary;
      seg_run <= armed || running;
      seg_index <= next_entry;
    end
  end

endmodule
