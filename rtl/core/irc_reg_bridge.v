// Register port on the clk side, with the top registers and the configuration bus.
module irc_reg_bridge (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              request,         // reg_clk level
  input              hold_we,         // reg_clk holding registers
  input      [11:0]  hold_addr,
  input      [31:0]  hold_wdata,
  output reg         acknowledge,
  output reg [31:0]  read_data,

  input      [3:0]   stream_valid,    // chn_valid at S0
  input              init_done,
  input              clear_busy,
  input              update_pending,  // a boundary update of the accumulators in flight
  input              sweep_end,       // the last entry's update written
  input              update_writing,  // an update's last write at the memories
  output             clear_start,

  input              seq_idle,
  input              run_enable,
  input      [8:0]   seg_entry,
  output             arm,
  output             stop,
  output     [15:0]  seg_len,
  output reg [8:0]   seg_last_entry,

  output reg [3:0]   negate,
  output     [39:0]  delay_minus_one, // DELAY_k - 1 in bits 10k+9 to 10k
  output reg         mismatch,

  output             accum_read,
  output     [8:0]   accum_entry,
  output     [1:0]   accum_band,
  input              accum_done,
  input      [31:0]  accum_data,

  output reg [3:0]   cfg_req,
  output reg         cfg_we,
  output reg [7:0]   cfg_addr,
  output reg [31:0]  cfg_wdata,
  input      [3:0]   cfg_ack,
  input      [127:0] cfg_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] EXECUTE = 2'd1;
  localparam [1:0] WAIT_BAND = 2'd2;
  localparam [1:0] WAIT_ACCUM = 2'd3;

  reg  [1:0]   state;
  reg          abandoned;
  reg          capture_we;
  reg  [11:0]  capture_addr;
  reg  [31:0]  capture_wdata;
  reg  [15:0]  seg_len_code;    // SEG_LEN with bit 8 inverted
  reg          cmd_error;
  reg          sweep_done;
  reg  [3:0]   band_ack;
  wire [127:0] band_rdata;
  reg  [31:0]  top_value;
  reg  [31:0]  finish_value;
  reg          answer;          // finish, one cycle later
  reg  [31:0]  answer_value;

  wire         request_seen;
  wire         start;
  wire         executing;
  wire         finish;
  wire         capture_clk;
  wire         answer_clk;
  wire         read_data_clk;
  wire         cfg_clk;
  wire         seg_len_clk;
  wire         seg_count_clk;
  wire [3:0]   delay_clk;
  wire [3:0]   band_rdata_clk;

  // REQUEST SYNCHRONIZER
  irc_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // SETTLING AFTER RESET
  // An acknowledge that the reg_clk side took just before a reset still
  // drops its request up to two reg_clk periods (80 ns) after rst_n
  // asserts, and a 4-cycle reset can be over before that. No transfer
  // starts in the first seven cycles after the release, so that request is
  // seen low first and the transfer is not performed again.
  reg  [2:0]   settle;
  wire         settled = (settle == 3'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  // CAPTURE
  // The request fields are taken once, when the synchronized request is
  // first seen, because the reg_clk side may reload its holding registers
  // for a new transfer while an abandoned one is still being finished here.
  // The state is back in IDLE while the answer is on its way, so that cycle
  // is kept out as well.
  assign start = (state == IDLE) && !answer && !acknowledge && request_seen && settled;
  assign executing = (state == EXECUTE);

  irc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_we <= hold_we;
    capture_addr <= hold_addr;
    capture_wdata <= hold_wdata;
  end

  // DECODE
  wire        top_access = (capture_addr[11:10] == 2'b00);
  wire        band_access = (capture_addr[11:10] == 2'b01);
  wire        accum_access = capture_addr[11];
  wire [1:0]  band = capture_addr[9:8];
  wire [7:0]  band_reg = capture_addr[7:0];
  wire        top_reg = top_access && (capture_addr[9:3] == 7'd0);
  wire        top_write = executing && capture_we && top_reg;
  wire        ctrl_write = top_write && (capture_addr[2:0] == 3'd0);
  wire        status_write = top_write && (capture_addr[2:0] == 3'd1);
  wire        seg_len_write = top_write && (capture_addr[2:0] == 3'd2);
  wire        seg_count_write = top_write && (capture_addr[2:0] == 3'd3);
  wire        negate_write = top_write && (capture_addr[2:0] == 3'd5);

  // COMMANDS
  // A clear in the same CTRL write as an accepted RUN is refused, because
  // the sequencer is then no longer idle.
  wire run_bit = capture_wdata[0];
  wire clear_bit = capture_wdata[1];
  wire arm_allowed = seq_idle && init_done && !clear_busy;
  wire clear_allowed = arm_allowed && !run_bit;
  wire clear_wait = ctrl_write && clear_bit && clear_allowed && update_pending;
  wire run_refused = ctrl_write && run_bit && seq_idle && !arm_allowed;
  wire clear_refused = ctrl_write && clear_bit && !clear_allowed;
  wire tap_write = band_access && capture_we && (band_reg == 8'h03) && (capture_wdata[1:0] == 2'd2);
  wire tap_refused = executing && tap_write && !(seq_idle && init_done);
  wire refused = run_refused || clear_refused || tap_refused;

  assign arm = ctrl_write && run_bit && arm_allowed;
  assign stop = ctrl_write && !run_bit && !clear_wait;
  assign clear_start = ctrl_write && clear_bit && clear_allowed && !update_pending;

  // SEQUENCING
  wire band_send = executing && band_access && !tap_refused;
  wire accum_send = executing && accum_access && !capture_we;
  wire execute_done = executing && !band_send && !accum_send && !clear_wait;
  // Only the addressed partition answers, so its acknowledge and word need
  // no select by address here.
  wire band_done = (state == WAIT_BAND) && (band_ack != 4'h0);
  wire accum_finish = (state == WAIT_ACCUM) && accum_done;
  wire keep = !abandoned && request_seen;

  assign finish = execute_done || band_done || accum_finish;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (band_send) begin
            state <= WAIT_BAND;
          end else if (accum_send) begin
            state <= WAIT_ACCUM;
          end else if (execute_done) begin
            state <= IDLE;
          end
        end
        WAIT_BAND: begin
          if (band_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (accum_finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A request that falls while the transfer is under way was given up by the
  // reg_clk side, so that transfer ends without an acknowledge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (start) begin
      abandoned <= 1'b0;
    end else if ((state != IDLE) && !request_seen) begin
      abandoned <= 1'b1;
    end
  end

  // ACKNOWLEDGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= finish;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (answer && keep) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // READ DATA
  wire seq_busy = !seq_idle || update_pending || update_writing;

  always @(*) begin
    case (capture_addr[2:0])
      3'd0: top_value = {31'd0, run_enable};
      3'd1: top_value = {25'd0, seq_busy, sweep_done, clear_busy, cmd_error, mismatch, !seq_idle, init_done};
      3'd2: top_value = {16'd0, seg_len};
      3'd3: top_value = {22'd0, {1'b0, seg_last_entry} + 10'd1};
      3'd4: top_value = {23'd0, seg_entry};
      3'd5: top_value = {28'd0, negate};
      default: top_value = 32'd0;
    endcase
  end

  always @(*) begin
    case (state)
      WAIT_BAND: finish_value = band_rdata[31:0] | band_rdata[63:32] | band_rdata[95:64] | band_rdata[127:96];
      WAIT_ACCUM: finish_value = accum_data;
      default: finish_value = top_reg ? top_value : 32'd0;
    endcase
  end

  // The sources are spread along the whole strip, so the selected word is
  // registered at the finish edge and reaches the holding register one
  // cycle later, with the acknowledge.
  irc_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_value <= 32'd0;
    end else begin
      answer_value <= capture_we ? 32'd0 : finish_value;
    end
  end

  // No reset: the reg_clk side samples this only when the acknowledge
  // arrives, and a clk reset must not change it under that acknowledge.
  irc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    read_data <= answer_value;
  end

  // STATUS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if ((stream_valid != 4'h0) && (stream_valid != 4'hf)) begin
      mismatch <= 1'b1;
    end else if (status_write && capture_wdata[2]) begin
      mismatch <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_error <= 1'b0;
    end else if (refused) begin
      cmd_error <= 1'b1;
    end else if (status_write && capture_wdata[3]) begin
      cmd_error <= 1'b0;
    end
  end

  // An accepted clear wins over a set in the same cycle, because its pass
  // starts after that update and zeroes the entry again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else if (clear_start) begin
      sweep_done <= 1'b0;
    end else if (sweep_end) begin
      sweep_done <= 1'b1;
    end else if (status_write && capture_wdata[5]) begin
      sweep_done <= 1'b0;
    end
  end

  // SEGMENT SETTINGS
  irc_clock_gate u_seg_len_gate (
    .clk         (clk),
    .enable      (seg_len_write),
    .test_enable (scan_en),
    .gated_clk   (seg_len_clk)
  );

  always @(posedge seg_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_len_code <= 16'd0;
    end else if (capture_wdata[15:6] == 10'd0) begin
      seg_len_code <= 16'd64 ^ 16'h0100;
    end else begin
      seg_len_code <= capture_wdata[15:0] ^ 16'h0100;
    end
  end

  assign seg_len = seg_len_code ^ 16'h0100;

  irc_clock_gate u_seg_count_gate (
    .clk         (clk),
    .enable      (seg_count_write),
    .test_enable (scan_en),
    .gated_clk   (seg_count_clk)
  );

  always @(posedge seg_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_last_entry <= 9'd0;
    end else if (capture_wdata[9:0] == 10'd0) begin
      seg_last_entry <= 9'd0;
    end else if (capture_wdata[9] && (capture_wdata[8:0] != 9'd0)) begin
      seg_last_entry <= 9'd511;
    end else begin
      seg_last_entry <= capture_wdata[8:0] - 9'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate <= 4'h0;
    end else if (negate_write) begin
      negate <= capture_wdata[3:0];
    end
  end

  // DELAY COPIES
  // Each band's DELAY is kept here as well for the hold-off, with the same
  // clamping as in the partition.
  wire       delay_write = band_send && capture_we && (band_reg == 8'h01);
  wire [9:0] delay_value = (capture_wdata[10:0] == 11'd0) ? 10'd0 :
                           (capture_wdata[10] && (capture_wdata[9:0] != 10'd0)) ? 10'd1023 :
                           capture_wdata[9:0] - 10'd1;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : delay_copy
      reg [9:0] value;

      irc_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (delay_write && (band == k)),
        .test_enable (scan_en),
        .gated_clk   (delay_clk[k])
      );

      always @(posedge delay_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          value <= 10'd0;
        end else begin
          value <= delay_value;
        end
      end

      assign delay_minus_one[10 * k +: 10] = value;
    end
  endgenerate

  // CONFIGURATION BUS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 4'h0;
    end else if (band_send) begin
      cfg_req <= 4'h1 << band;
    end else begin
      cfg_req <= 4'h0;
    end
  end

  irc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (band_send),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= 8'd0;
      cfg_wdata <= 32'd0;
    end else begin
      cfg_we <= capture_we;
      cfg_addr <= band_reg;
      cfg_wdata <= capture_wdata;
    end
  end

  // Answers are registered at each partition's boundary before they meet.
  // Every word is cleared when a transfer goes out to a partition, so only
  // the addressed one can be non-zero when they meet. The address select
  // went from the west end of the strip to the partitions' words and back
  // within one cycle (-1.080 ns at global route, run top-o4).
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ack <= 4'h0;
    end else begin
      band_ack <= cfg_ack;
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : band_answer
      reg [31:0] value;

      irc_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (cfg_ack[k] || band_send),
        .test_enable (scan_en),
        .gated_clk   (band_rdata_clk[k])
      );

      always @(posedge band_rdata_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (cfg_ack[k]) begin
          value <= cfg_rdata[32 * k +: 32];
        end else begin
          value <= 32'd0;
        end
      end

      assign band_rdata[32 * k +: 32] = value;
    end
  endgenerate

  // ACCUMULATOR READ
  assign accum_read = (state == WAIT_ACCUM);
  assign accum_entry = capture_addr[10:2];
  assign accum_band = capture_addr[1:0];

endmodule
