// Error-power accumulators with their init and clear engine.
module irc_accumulator (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             link_valid,    // from error power 0
  input      [31:0] link_data,
  input             update,        // P+2 of a storing boundary
  input      [8:0]  store_entry,
  input             clear_start,
  output reg        init_done,
  output reg        clear_busy,
  output            busy,          // boundary update in progress
  output            final_write,   // band 3's write of an update at the memories
  input             read_request,
  input      [8:0]  read_entry,
  input      [1:0]  read_band,
  output reg        read_done,
  output     [31:0] read_data
);

  reg  [8:0]  wipe_index;
  reg         wipe_done;     // init_done && !clear_busy
  reg         arrive_valid;
  reg  [31:0] arrive_data;
  reg         update_north;  // P+3
  reg  [8:0]  update_entry;
  reg         updating;
  reg         north_valid;
  reg  [31:0] north_data;
  reg  [1:0]  band_count;
  reg  [31:0] field;
  reg         read_1;
  reg         read_2;
  reg         read_3;
  reg         ram_enable_a;
  reg         ram_enable_b;
  reg         ram_write;
  reg  [8:0]  ram_address;
  reg         ram_mask_low;
  reg         ram_mask_high;
  reg  [31:0] ram_wdata;

  wire [63:0] ram_rdata_a;
  wire [63:0] ram_rdata_b;
  wire        arrive_clk;
  wire        entry_clk;
  wire        north_clk;
  wire        command_clk;
  wire        wdata_clk;
  wire        field_clk;

  // INIT AND CLEAR
  // One pass writes zero into every entry of both memories, one per cycle.
  // It runs after every reset and on an accepted clear.
  //
  // init_done and clear_busy are read by the formers and the bridge in the
  // south strip and are placed there. The memory commands in the north strip
  // take the pass state from a copy of their own, wipe_done, which follows
  // the same events and so equals init_done && !clear_busy in every cycle.
  wire wiping = !wipe_done;
  wire wipe_last = wiping && (wipe_index == 9'd511);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_done <= 1'b0;
    end else if (clear_start) begin
      wipe_done <= 1'b0;
    end else if (wipe_last) begin
      wipe_done <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_index <= 9'd0;
    end else if (wiping) begin
      wipe_index <= wipe_index + 9'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (wipe_last) begin
      init_done <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (wipe_last) begin
      clear_busy <= 1'b0;
    end
  end

  // ARRIVAL REGISTERS
  // The link, the update strobe and its entry come up the west column from
  // the south strip. Each is registered on arrival and used only from here,
  // so no logic sits at the far end of those wires.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      update_north <= 1'b0;
    end else begin
      arrive_valid <= link_valid;
      update_north <= update;
    end
  end

  irc_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always @(posedge arrive_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_data <= 32'd0;
    end else begin
      arrive_data <= link_data;
    end
  end

  irc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_entry <= 9'd0;
    end else begin
      update_entry <= store_entry;
    end
  end

  // NORTH REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= arrive_valid;
    end
  end

  irc_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_data <= 32'd0;
    end else begin
      north_data <= arrive_data;
    end
  end

  // The four sums arrive on consecutive cycles, band 0 first.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_count <= 2'd0;
    end else if (north_valid) begin
      band_count <= band_count + 2'd1;
    end
  end

  // BOUNDARY UPDATE
  // The entry is read from both memories at P+4, and each half-word is taken
  // into the field register at the edge that brings its sum into the north
  // register (P+8 to P+11), so that the add starts from two local registers.
  // Each sum is then written back into its half-word. Register reads stay
  // out from the read to the last write, which makes the update atomic.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
    end else if (update_north) begin
      updating <= 1'b1;
    end else if (north_valid && (band_count == 2'd3)) begin
      updating <= 1'b0;
    end
  end

  assign busy = update_north || updating;

  // Band 3's write is the only write to memory B that leaves the lower half
  // unchanged. The memories take it at the next edge.
  assign final_write = ram_enable_b && ram_write && !ram_mask_low;

  // The word in the arrival register is the one after the word in the north
  // register.
  wire [1:0]  field_select = read_3 ? read_band : band_count + {1'b0, north_valid};
  wire [63:0] field_word = field_select[1] ? ram_rdata_b : ram_rdata_a;

  irc_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (arrive_valid || read_3),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= 32'd0;
    end else if (field_select[0]) begin
      field <= field_word[63:32];
    end else begin
      field <= field_word[31:0];
    end
  end

  wire [32:0] total = {1'b0, field} + {1'b0, north_data};
  wire [31:0] total_sat = total[32] ? 32'hffffffff : total[31:0];

  // REGISTER READ
  // The field register also returns register reads, in the cycle after the
  // word reaches the wrapper's register.
  wire read_launch = read_request && !wiping && !busy && !read_1 && !read_2 && !read_3 && !read_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_1 <= read_launch;
      read_2 <= read_1;
      read_3 <= read_2;
      read_done <= read_3;
    end
  end

  assign read_data = field;

  // MEMORY COMMANDS
  // Priority: the init and clear pass, then the boundary update, then
  // register reads. The first two never meet by construction.
  wire command = wiping || update_north || north_valid || read_launch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable_a <= 1'b0;
      ram_enable_b <= 1'b0;
    end else begin
      ram_enable_a <= wiping || update_north || (north_valid && !band_count[1]) || (read_launch && !read_band[1]);
      ram_enable_b <= wiping || update_north || (north_valid && band_count[1]) || (read_launch && read_band[1]);
    end
  end

  irc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= 1'b0;
      ram_address <= 9'd0;
      ram_mask_low <= 1'b0;
      ram_mask_high <= 1'b0;
    end else if (wiping) begin
      ram_write <= 1'b1;
      ram_address <= wipe_index;
      ram_mask_low <= 1'b1;
      ram_mask_high <= 1'b1;
    end else if (update_north || north_valid) begin
      ram_write <= north_valid;
      ram_address <= update_entry;
      ram_mask_low <= !band_count[0];
      ram_mask_high <= band_count[0];
    end else begin
      ram_write <= 1'b0;
      ram_address <= read_entry;
    end
  end

  irc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wiping || north_valid),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= 32'd0;
    end else if (wiping) begin
      ram_wdata <= 32'd0;
    end else begin
      ram_wdata <= total_sat;
    end
  end

  // MEMORIES
  // Memory A holds bands 0 and 1, memory B bands 2 and 3, the lower band in
  // bits 31:0.
  irc_sram_1p_512x64 u_ram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_a),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({ram_wdata, ram_wdata}),
    .write_mask ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
    .read_data  (ram_rdata_a)
  );

  irc_sram_1p_512x64 u_ram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_b),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({ram_wdata, ram_wdata}),
    .write_mask ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
    .read_data  (ram_rdata_b)
  );

endmodule
