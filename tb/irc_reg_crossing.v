// Register crossing of irc_top alone, for the timed reset test.
module irc_reg_crossing (
  input         clk,
  input         rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        request
);

  wire        clk_rst_n;
  wire        reg_clk_rst_n;
  wire        control_rst_n;
  wire        hold_we;
  wire [11:0] hold_addr;
  wire [31:0] hold_wdata;
  wire        acknowledge;
  wire [31:0] read_data;

  // RESETS
  irc_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (clk_rst_n)
  );

  irc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (reg_clk_rst_n)
  );

  irc_reset_release u_release_control (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (1'b0),
    .rst_release_n (control_rst_n)
  );

  // REGISTER PORT
  // OLD_ACK_RESET builds the port as it was before the acknowledge
  // synchronizer lost the clk reset, as the test's bad input.
  irc_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .rst_n       (reg_clk_rst_n),
`ifdef OLD_ACK_RESET
    .clk_rst_n   (clk_rst_n),
`endif
    .scan_en     (1'b0),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  // BRIDGE
  // Idle sequencer, finished init pass and no partitions, so that only the
  // top registers answer.
  irc_reg_bridge u_reg_bridge (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .scan_en         (1'b0),
    .request         (request),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .stream_valid    (4'h0),
    .init_done       (1'b1),
    .clear_busy      (1'b0),
    .update_pending  (1'b0),
    .sweep_end       (1'b0),
    .update_writing  (1'b0),
    .clear_start     (),
    .seq_idle        (1'b1),
    .run_enable      (1'b0),
    .seg_entry       (9'd0),
    .arm             (),
    .stop            (),
    .seg_len         (),
    .seg_last_entry  (),
    .negate          (),
    .delay_minus_one (),
    .mismatch        (),
    .accum_read      (),
    .accum_entry     (),
    .accum_band      (),
    .accum_done      (1'b0),
    .accum_data      (32'd0),
    .cfg_req         (),
    .cfg_we          (),
    .cfg_addr        (),
    .cfg_wdata       (),
    .cfg_ack         (4'h0),
    .cfg_rdata       (128'd0)
  );

endmodule
