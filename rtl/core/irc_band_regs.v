// Band registers and the slave side of the configuration bus.
module irc_band_regs #(
  parameter NUM_TAPS = 3
) (
  input                         clk,
  input                         rst_n,
  input                         scan_en,
  input                         cfg_req,
  input                         cfg_we,
  input      [7:0]              cfg_addr,
  input      [31:0]             cfg_wdata,
  output reg [31:0]             cfg_rdata,
  output reg                    cfg_ack,
  input      [NUM_TAPS*36-1:0]  taps,
  output reg                    adapt,
  output reg [4:0]              mu_shift,
  output reg [9:0]              delay_minus_one,
  output                        delay_restart,
  output reg [8:0]              tap_index,
  output     [127:0]            tap_word,
  output                        command_read,
  output                        command_write,
  input                         command_done,
  input      [127:0]            bank_word
);

  localparam [7:0] LMS = 8'h00;
  localparam [7:0] DELAY = 8'h01;
  localparam [7:0] TAP_INDEX = 8'h02;
  localparam [7:0] TAP_CMD = 8'h03;
  localparam [7:0] TAP_WORD = 8'h04;
  localparam [7:0] TAP_LIVE = 8'h10;

  // REQUEST REGISTER
  reg        request;
  reg        request_write;
  reg [7:0]  request_address;
  reg [31:0] request_data;
  wire       request_clk;

  irc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= 8'd0;
      request_data <= 32'd0;
    end else begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // DECODE
  wire write = request && request_write;
  wire read = request && !request_write;
  wire write_lms = write && (request_address == LMS);
  wire write_delay = write && (request_address == DELAY);
  wire write_index = write && (request_address == TAP_INDEX);
  wire write_command = write && (request_address == TAP_CMD);
  wire write_word = write && (request_address[7:2] == TAP_WORD[7:2]);

  assign command_read = write_command && (request_data[1:0] == 2'd1);
  assign command_write = write_command && (request_data[1:0] == 2'd2);
  assign delay_restart = write_delay;

  // A tap command is acknowledged when the bank has finished it.
  reg  command_is_read;
  wire acknowledge = (request && !command_read && !command_write) || command_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_is_read <= 1'b0;
    end else if (command_read || command_write) begin
      command_is_read <= command_read;
    end
  end

  // LMS
  // MU_SHIFT resets to 16.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      mu_shift <= 5'd16;
    end else if (write_lms) begin
      adapt <= request_data[0];
      mu_shift <= request_data[12:8];
    end
  end

  // DELAY
  // Held as DELAY - 1, so reset gives a delay of 1. Only the field is looked
  // at: 0 stores 1, above 1024 stores 1024.
  wire [10:0] delay_field = request_data[10:0];
  wire [9:0]  delay_stored = (delay_field == 11'd0) ? 10'd0 : (delay_field > 11'd1024) ? 10'd1023 : delay_field[9:0] - 10'd1;
  wire        delay_clk;

  irc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (write_delay),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_minus_one <= 10'd0;
    end else begin
      delay_minus_one <= delay_stored;
    end
  end

  // TAP_INDEX
  wire index_clk;

  irc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (write_index),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= 9'd0;
    end else begin
      tap_index <= request_data[8:0];
    end
  end

  // TAP_WORD
  wire word_load = command_done && command_is_read;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : word_part
      localparam [1:0] PART = part;
      wire       part_clk;
      reg [31:0] value;

      irc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load || (write_word && request_address[1:0] == PART)),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (word_load) begin
          value <= bank_word[32*part +: 32];
        end else begin
          value <= request_data;
        end
      end

      assign tap_word[32*part +: 32] = value;
    end
  endgenerate

  // READ DATA
  // TAP_I and TAP_Q return the live tap, sign-extended.
  wire [7:0] live_offset = request_address - TAP_LIVE;
  reg [17:0] live_value;
  reg [31:0] read_value;
  integer    component;

  always @* begin
    live_value = 18'd0;
    for (component = 0; component < 2 * NUM_TAPS; component = component + 1) begin
      if (live_offset == component[7:0]) begin
        live_value = taps[18*component +: 18];
      end
    end
  end

  always @* begin
    case (request_address)
      LMS: read_value = {19'd0, mu_shift, 7'd0, adapt};
      DELAY: read_value = {21'd0, {1'b0, delay_minus_one} + 11'd1};
      TAP_INDEX: read_value = {23'd0, tap_index};
      TAP_WORD: read_value = tap_word[31:0];
      TAP_WORD + 8'd1: read_value = tap_word[63:32];
      TAP_WORD + 8'd2: read_value = tap_word[95:64];
      TAP_WORD + 8'd3: read_value = tap_word[127:96];
      default: read_value = {{14{live_value[17]}}, live_value};
    endcase
  end

  // ACKNOWLEDGE
  wire rdata_clk;

  irc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (acknowledge),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledge;
    end
  end

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read ? read_value : 32'd0;
    end
  end

endmodule
