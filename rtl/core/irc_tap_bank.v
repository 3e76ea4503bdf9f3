// Tap bank with one tap set per segment, its init engine and the boundary swap.
module irc_tap_bank #(
  parameter NUM_TAPS = 3
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          seg_start,
  input                          seg_run,
  input      [8:0]               seg_index,
  input      [NUM_TAPS*36-1:0]   taps,          // live taps, W_I then W_Q of each tap
  input      [8:0]               tap_index,
  input      [127:0]             tap_word,
  input                          command_read,  // TAP_CMD strobes
  input                          command_write,
  output reg                     command_done,
  output     [127:0]             bank_word,
  output reg                     init_done,
  output reg                     boundary,      // seg_start register, cycle P+3
  output                         tap_load,
  output     [NUM_TAPS*36-1:0]   load_taps
);

  localparam FIELD = (64 / NUM_TAPS > 18) ? 18 : 64 / NUM_TAPS;
  localparam USED = 2 * NUM_TAPS * FIELD;

  // SEGMENT INPUT REGISTERS
  reg       segment_run;
  reg       segment_run_before;
  reg [8:0] segment_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      segment_run <= 1'b0;
      segment_run_before <= 1'b0;
      segment_index <= 9'd0;
    end else begin
      boundary <= seg_start;
      segment_run <= seg_run;
      segment_run_before <= segment_run;
      segment_index <= seg_index;
    end
  end

  // INIT ENGINE
  wire      init_clk;
  reg [8:0] init_entry;

  irc_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (!init_done),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_entry <= 9'd0;
      init_done <= 1'b0;
    end else begin
      init_entry <= init_entry + 9'd1;
      init_done <= (init_entry == 9'd511);
    end
  end

  // STORED WORD
  // Component c is W_I (c even) or W_Q (c odd) of tap c/2, truncated to its
  // upper FIELD bits.
  wire [127:0] stored_word;

  genvar component;
  generate
    for (component = 0; component < 2 * NUM_TAPS; component = component + 1) begin : truncate
      assign stored_word[FIELD*component +: FIELD] = taps[18*component+18-FIELD +: FIELD];
    end

    if (USED < 128) begin : unused_bits
      assign stored_word[127:USED] = {128-USED{1'b0}};
    end
  endgenerate

  // SEGMENT STATE
  reg       in_segment;
  reg       ahead_pending;
  reg [8:0] current_entry;
  reg [8:0] ahead_entry;  // entry held in the holding register
  wire      entry_clk;
  wire      ahead_clk;

  wire store_access = boundary && in_segment;
  wire ahead_access = ahead_pending || (segment_run && !segment_run_before);
  wire forward = store_access && (current_entry == ahead_entry);

  assign tap_load = boundary && segment_run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (boundary) begin
      in_segment <= segment_run;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_pending <= 1'b0;
    end else begin
      ahead_pending <= boundary;
    end
  end

  irc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_entry <= 9'd0;
    end else begin
      current_entry <= ahead_entry;
    end
  end

  irc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (ahead_access),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always @(posedge ahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_entry <= 9'd0;
    end else begin
      ahead_entry <= segment_index;
    end
  end

  // REGISTER COMMANDS
  reg  read_pending;
  reg  write_pending;
  wire command_grant = (read_pending || write_pending) && init_done && !store_access && !ahead_access;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else if (command_read || command_write) begin
      read_pending <= command_read;
      write_pending <= command_write;
    end else if (command_grant) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end
  end

  // MEMORY ACCESS
  // Init first, then the boundary store and read-ahead, then the register
  // port. The taps are zero until init is done, so the init pass writes the
  // stored word too.
  wire         ram_enable = !init_done || store_access || ahead_access || command_grant;
  wire         ram_write = !init_done || store_access || (command_grant && write_pending);
  wire [8:0]   ram_address = !init_done ? init_entry : store_access ? current_entry : ahead_access ? segment_index : tap_index;
  wire [127:0] ram_data = (command_grant && write_pending) ? tap_word : stored_word;

  irc_sram_1p_512x64 u_ram_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_word[63:0])
  );

  irc_sram_1p_512x64 u_ram_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_word[127:64])
  );

  // READ RETURN
  // Read data is in the wrappers' registers two cycles after the access is
  // driven.
  reg ahead_stage1;
  reg ahead_stage2;
  reg command_stage1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_stage1 <= 1'b0;
      ahead_stage2 <= 1'b0;
      command_stage1 <= 1'b0;
      command_done <= 1'b0;
    end else begin
      ahead_stage1 <= ahead_access && init_done;
      ahead_stage2 <= ahead_stage1;
      command_stage1 <= command_grant;
      command_done <= command_stage1;
    end
  end

  // HOLDING REGISTER
  wire            holding_clk;
  reg [USED-1:0]  holding;

  irc_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (ahead_stage2),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always @(posedge holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= {USED{1'b0}};
    end else begin
      holding <= bank_word[USED-1:0];
    end
  end

  // LOADED TAPS
  // With SEG_COUNT of 1 the starting entry is the one just stored, so the
  // truncated live taps are loaded instead of the holding register.
  wire [USED-1:0] load_fields = forward ? stored_word[USED-1:0] : holding;

  generate
    for (component = 0; component < 2 * NUM_TAPS; component = component + 1) begin : expand
      if (FIELD < 18) begin : pad
        assign load_taps[18*component +: 18] = {load_fields[FIELD*component +: FIELD], {18-FIELD{1'b0}}};
      end else begin : full
        assign load_taps[18*component +: 18] = load_fields[FIELD*component +: FIELD];
      end
    end
  endgenerate

endmodule
