// Hardened partition that filters, delays and adapts one band.
module irc_band #(
  parameter NUM_TAPS = 3
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out,
  input         in_valid,
  input  [31:0] in_data,
  output        out_valid,
  output [31:0] out_data,
  output        ref_valid,
  output [31:0] ref_data,
  input         err_valid,
  input  [23:0] err_data,
  input  [1:0]  err_phase,
  input  [8:0]  seg_index,
  input         seg_start,
  input         seg_run,
  input         cfg_req,
  input         cfg_we,
  input  [7:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output [31:0] cfg_rdata,
  output        cfg_ack
);

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  wire                         x_valid;
  wire                         s3_valid;
  wire [(NUM_TAPS+5)*24-1:0]   regressors;
  wire [NUM_TAPS*36-1:0]       taps;
  wire [NUM_TAPS*36-1:0]       load_taps;
  wire                         tap_load;
  wire                         boundary;
  wire                         init_done;
  wire                         adapt;
  wire [4:0]                   mu_shift;
  wire [9:0]                   delay_minus_one;
  wire                         delay_restart;
  wire [8:0]                   tap_index;
  wire [127:0]                 tap_word;
  wire [127:0]                 bank_word;
  wire                         command_read;
  wire                         command_write;
  wire                         command_done;

  // FIR, S2 TO S4
  irc_fir #(
    .NUM_TAPS (NUM_TAPS)
  ) u_fir (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .taps       (taps),
    .x_valid    (x_valid),
    .s3_valid   (s3_valid),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .regressors (regressors)
  );

  // DELAY LINE
  irc_delay_line u_delay (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .x_valid         (x_valid),
    .s3_valid        (s3_valid),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .delay_minus_one (delay_minus_one),
    .delay_restart   (delay_restart),
    .ref_valid       (ref_valid),
    .ref_data        (ref_data)
  );

  // LMS, S8 TO S12
  irc_lms #(
    .NUM_TAPS (NUM_TAPS)
  ) u_lms (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .err_phase  (err_phase),
    .x_valid    (x_valid),
    .s3_valid   (s3_valid),
    .out_valid  (out_valid),
    .regressors (regressors),
    .adapt      (adapt),
    .mu_shift   (mu_shift),
    .init_done  (init_done),
    .boundary   (boundary),
    .tap_load   (tap_load),
    .load_taps  (load_taps),
    .taps       (taps)
  );

  // TAP BANK
  irc_tap_bank #(
    .NUM_TAPS (NUM_TAPS)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seg_start     (seg_start),
    .seg_run       (seg_run),
    .seg_index     (seg_index),
    .taps          (taps),
    .tap_index     (tap_index),
    .tap_word      (tap_word),
    .command_read  (command_read),
    .command_write (command_write),
    .command_done  (command_done),
    .bank_word     (bank_word),
    .init_done     (init_done),
    .boundary      (boundary),
    .tap_load      (tap_load),
    .load_taps     (load_taps)
  );

  // BAND REGISTERS
  irc_band_regs #(
    .NUM_TAPS (NUM_TAPS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_ack         (cfg_ack),
    .taps            (taps),
    .adapt           (adapt),
    .mu_shift        (mu_shift),
    .delay_minus_one (delay_minus_one),
    .delay_restart   (delay_restart),
    .tap_index       (tap_index),
    .tap_word        (tap_word),
    .command_read    (command_read),
    .command_write   (command_write),
    .command_done    (command_done),
    .bank_word       (bank_word)
  );

endmodule
