// Top level of the image canceller with its four band partitions.
module irc_top (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_we,
  input  [11:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          scan_en,
  input          scan_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out,
  input  [3:0]   chn_valid,
  input  [127:0] chn_data,
  output [3:0]   det_valid,
  output [127:0] det_data
);

  wire         clk_rst_n;
  wire         reg_clk_rst_n;
  wire [3:0]   band_rst_n;      // band k's partition and strip units
  wire         control_rst_n;   // sequencer and register bridge
  wire         accum_rst_n;

  wire [127:0] chn_band_data;   // band b in bits 32b+31 to 32b
  wire [3:0]   pin_valid;
  wire [127:0] pin_data;
  wire [3:0]   in_valid;
  wire [127:0] in_data;
  wire [3:0]   out_valid;
  wire [127:0] out_data;
  wire [3:0]   ref_valid;
  wire [127:0] ref_data;
  wire [3:0]   strip_valid;
  wire [127:0] strip_data;
  wire [127:0] det_band_data;
  wire [3:0]   err_valid;
  wire [95:0]  err_data;
  wire [7:0]   err_phase;
  wire [4:0]   link_valid;      // entry 4 is the open east end
  wire [159:0] link_data;
  wire [3:0]   cfg_req;
  wire         cfg_we;
  wire [7:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;

  wire         request;
  wire         hold_we;
  wire [11:0]  hold_addr;
  wire [31:0]  hold_wdata;
  wire         acknowledge;
  wire [31:0]  read_data;

  wire         init_done;
  wire         clear_busy;
  wire         clear_start;
  wire         accum_busy;
  wire         final_write;
  wire         accum_read;
  wire [8:0]   accum_entry;
  wire [1:0]   accum_band;
  wire         accum_done;
  wire [31:0]  accum_data;

  wire         arm;
  wire         stop;
  wire [15:0]  seg_len;
  wire [8:0]   seg_last_entry;
  wire         armed;
  wire         running;
  wire         run_enable;
  wire [8:0]   current_entry;
  wire         boundary;
  wire         seg_start;
  wire         seg_run;
  wire [8:0]   seg_index;
  wire         update;
  wire [8:0]   store_entry;
  wire         power_boundary;
  wire         power_store;
  wire         power_active;
  wire         update_pending;
  wire         last_update;

  wire [3:0]   negate;
  wire [39:0]  delay_minus_one;
  wire         mismatch;

  // RESETS
  irc_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_rst_n)
  );

  irc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_clk_rst_n)
  );

  // RELEASE STAGES
  // Each stage re-times the synchronized reset beside its own loads, so that
  // no recovery path spans the strip, and all of them release at the same
  // edge.
  irc_reset_release u_release0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .rst_release_n (band_rst_n[0])
  );
  irc_reset_release u_release1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .rst_release_n (band_rst_n[1])
  );
  irc_reset_release u_release2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .rst_release_n (band_rst_n[2])
  );
  irc_reset_release u_release3 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .rst_release_n (band_rst_n[3])
  );
  irc_reset_release u_release_control (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .rst_release_n (control_rst_n)
  );
  irc_reset_release u_release_accum (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_mode     (scan_mode),
    .rst_release_n (accum_rst_n)
  );

  // SCAN
  // Top chain c enters partition u_band(c/2) at its chain c mod 2 from the
  // scan input pin. The flow stitches the top's own flops behind each
  // partition's scan output and on to scan_out.
  assign scan_out = 9'd0;

  // BUS ORDER
  // chn_data and det_data carry bit i of band b at 4i+b.
  genvar i;
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : band_bits
      for (i = 0; i < 32; i = i + 1) begin : bit_order
        assign chn_band_data[32 * b + i] = chn_data[4 * i + b];
        assign det_data[4 * i + b] = det_band_data[32 * b + i];
      end
    end
  endgenerate
  // S0 PIN REGISTERS
  irc_stream_reg u_chn_pin0 (
    .clk       (clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .valid_in  (chn_valid[0]),
    .data_in   (chn_band_data[31:0]),
    .valid_out (pin_valid[0]),
    .data_out  (pin_data[31:0])
  );
  irc_stream_reg u_chn_pin1 (
    .clk       (clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .valid_in  (chn_valid[1]),
    .data_in   (chn_band_data[63:32]),
    .valid_out (pin_valid[1]),
    .data_out  (pin_data[63:32])
  );
  irc_stream_reg u_chn_pin2 (
    .clk       (clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .valid_in  (chn_valid[2]),
    .data_in   (chn_band_data[95:64]),
    .valid_out (pin_valid[2]),
    .data_out  (pin_data[95:64])
  );
  irc_stream_reg u_chn_pin3 (
    .clk       (clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .valid_in  (chn_valid[3]),
    .data_in   (chn_band_data[127:96]),
    .valid_out (pin_valid[3]),
    .data_out  (pin_data[127:96])
  );
  // S1 STRIP REGISTERS
  irc_stream_reg u_in_strip0 (
    .clk       (clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .valid_in  (pin_valid[0]),
    .data_in   (pin_data[31:0]),
    .valid_out (in_valid[0]),
    .data_out  (in_data[31:0])
  );
  irc_stream_reg u_in_strip1 (
    .clk       (clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .valid_in  (pin_valid[1]),
    .data_in   (pin_data[63:32]),
    .valid_out (in_valid[1]),
    .data_out  (in_data[63:32])
  );
  irc_stream_reg u_in_strip2 (
    .clk       (clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .valid_in  (pin_valid[2]),
    .data_in   (pin_data[95:64]),
    .valid_out (in_valid[2]),
    .data_out  (in_data[95:64])
  );
  irc_stream_reg u_in_strip3 (
    .clk       (clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .valid_in  (pin_valid[3]),
    .data_in   (pin_data[127:96]),
    .valid_out (in_valid[3]),
    .data_out  (in_data[127:96])
  );
  // S5 DETECTOR STRIP REGISTERS
  irc_stream_reg u_det_strip0 (
    .clk       (clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .valid_in  (out_valid[0]),
    .data_in   (out_data[31:0]),
    .valid_out (strip_valid[0]),
    .data_out  (strip_data[31:0])
  );
  irc_stream_reg u_det_strip1 (
    .clk       (clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .valid_in  (out_valid[1]),
    .data_in   (out_data[63:32]),
    .valid_out (strip_valid[1]),
    .data_out  (strip_data[63:32])
  );
  irc_stream_reg u_det_strip2 (
    .clk       (clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .valid_in  (out_valid[2]),
    .data_in   (out_data[95:64]),
    .valid_out (strip_valid[2]),
    .data_out  (strip_data[95:64])
  );
  irc_stream_reg u_det_strip3 (
    .clk       (clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .valid_in  (out_valid[3]),
    .data_in   (out_data[127:96]),
    .valid_out (strip_valid[3]),
    .data_out  (strip_data[127:96])
  );
  // S6 DETECTOR PIN REGISTERS
  irc_stream_reg u_det_pin0 (
    .clk       (clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .valid_in  (strip_valid[0]),
    .data_in   (strip_data[31:0]),
    .valid_out (det_valid[0]),
    .data_out  (det_band_data[31:0])
  );
  irc_stream_reg u_det_pin1 (
    .clk       (clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .valid_in  (strip_valid[1]),
    .data_in   (strip_data[63:32]),
    .valid_out (det_valid[1]),
    .data_out  (det_band_data[63:32])
  );
  irc_stream_reg u_det_pin2 (
    .clk       (clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .valid_in  (strip_valid[2]),
    .data_in   (strip_data[95:64]),
    .valid_out (det_valid[2]),
    .data_out  (det_band_data[95:64])
  );
  irc_stream_reg u_det_pin3 (
    .clk       (clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .valid_in  (strip_valid[3]),
    .data_in   (strip_data[127:96]),
    .valid_out (det_valid[3]),
    .data_out  (det_band_data[127:96])
  );
  // PARTITIONS
  irc_band u_band0 (
    .clk       (clk),
    .rst_n     (band_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (),
    .in_valid  (in_valid[0]),
    .in_data   (in_data[31:0]),
    .out_valid (out_valid[0]),
    .out_data  (out_data[31:0]),
    .ref_valid (ref_valid[0]),
    .ref_data  (ref_data[31:0]),
    .err_valid (err_valid[0]),
    .err_data  (err_data[23:0]),
    .err_phase (err_phase[1:0]),
    .seg_index (seg_index),
    .seg_start (seg_start),
    .seg_run   (seg_run),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[31:0]),
    .cfg_ack   (cfg_ack[0])
  );
  irc_band u_band1 (
    .clk       (clk),
    .rst_n     (band_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (),
    .in_valid  (in_valid[1]),
    .in_data   (in_data[63:32]),
    .out_valid (out_valid[1]),
    .out_data  (out_data[63:32]),
    .ref_valid (ref_valid[1]),
    .ref_data  (ref_data[63:32]),
    .err_valid (err_valid[1]),
    .err_data  (err_data[47:24]),
    .err_phase (err_phase[3:2]),
    .seg_index (seg_index),
    .seg_start (seg_start),
    .seg_run   (seg_run),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[63:32]),
    .cfg_ack   (cfg_ack[1])
  );
  irc_band u_band2 (
    .clk       (clk),
    .rst_n     (band_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (),
    .in_valid  (in_valid[2]),
    .in_data   (in_data[95:64]),
    .out_valid (out_valid[2]),
    .out_data  (out_data[95:64]),
    .ref_valid (ref_valid[2]),
    .ref_data  (ref_data[95:64]),
    .err_valid (err_valid[2]),
    .err_data  (err_data[71:48]),
    .err_phase (err_phase[5:4]),
    .seg_index (seg_index),
    .seg_start (seg_start),
    .seg_run   (seg_run),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[95:64]),
    .cfg_ack   (cfg_ack[2])
  );
  irc_band u_band3 (
    .clk       (clk),
    .rst_n     (band_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (),
    .in_valid  (in_valid[3]),
    .in_data   (in_data[127:96]),
    .out_valid (out_valid[3]),
    .out_data  (out_data[127:96]),
    .ref_valid (ref_valid[3]),
    .ref_data  (ref_data[127:96]),
    .err_valid (err_valid[3]),
    .err_data  (err_data[95:72]),
    .err_phase (err_phase[7:6]),
    .seg_index (seg_index),
    .seg_start (seg_start),
    .seg_run   (seg_run),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[127:96]),
    .cfg_ack   (cfg_ack[3])
  );
  // ERROR FORMERS
  // Former k pairs band k with the reference of band k+1, mod 4.
  irc_error_former u_error_former0 (
    .clk             (clk),
    .rst_n           (band_rst_n[0]),
    .scan_en         (scan_en),
    .own_valid       (out_valid[0]),
    .own_data        (out_data[31:0]),
    .ref_valid       (ref_valid[1]),
    .ref_data        (ref_data[63:32]),
    .boundary        (boundary),
    .delay_minus_one (delay_minus_one[19:10]),
    .negate          (negate[0]),
    .mismatch        (mismatch),
    .init_done       (init_done),
    .err_valid       (err_valid[0]),
    .err_data        (err_data[23:0]),
    .err_phase       (err_phase[1:0])
  );
  irc_error_former u_error_former1 (
    .clk             (clk),
    .rst_n           (band_rst_n[1]),
    .scan_en         (scan_en),
    .own_valid       (out_valid[1]),
    .own_data        (out_data[63:32]),
    .ref_valid       (ref_valid[2]),
    .ref_data        (ref_data[95:64]),
    .boundary        (boundary),
    .delay_minus_one (delay_minus_one[29:20]),
    .negate          (negate[1]),
    .mismatch        (mismatch),
    .init_done       (init_done),
    .err_valid       (err_valid[1]),
    .err_data        (err_data[47:24]),
    .err_phase       (err_phase[3:2])
  );
  irc_error_former u_error_former2 (
    .clk             (clk),
    .rst_n           (band_rst_n[2]),
    .scan_en         (scan_en),
    .own_valid       (out_valid[2]),
    .own_data        (out_data[95:64]),
    .ref_valid       (ref_valid[3]),
    .ref_data        (ref_data[127:96]),
    .boundary        (boundary),
    .delay_minus_one (delay_minus_one[39:30]),
    .negate          (negate[2]),
    .mismatch        (mismatch),
    .init_done       (init_done),
    .err_valid       (err_valid[2]),
    .err_data        (err_data[71:48]),
    .err_phase       (err_phase[5:4])
  );
  irc_error_former u_error_former3 (
    .clk             (clk),
    .rst_n           (band_rst_n[3]),
    .scan_en         (scan_en),
    .own_valid       (out_valid[3]),
    .own_data        (out_data[127:96]),
    .ref_valid       (ref_valid[0]),
    .ref_data        (ref_data[31:0]),
    .boundary        (boundary),
    .delay_minus_one (delay_minus_one[9:0]),
    .negate          (negate[3]),
    .mismatch        (mismatch),
    .init_done       (init_done),
    .err_valid       (err_valid[3]),
    .err_data        (err_data[95:72]),
    .err_phase       (err_phase[7:6])
  );
  // ERROR POWER AND LINK
  assign link_valid[4] = 1'b0;
  assign link_data[159:128] = 32'd0;

  irc_error_power u_error_power0 (
    .clk            (clk),
    .rst_n          (band_rst_n[0]),
    .scan_en        (scan_en),
    .err_valid      (err_valid[0]),
    .err_data       (err_data[23:0]),
    .power_boundary (power_boundary),
    .power_store    (power_store),
    .power_active   (power_active),
    .link_valid_in  (link_valid[1]),
    .link_data_in   (link_data[63:32]),
    .link_valid     (link_valid[0]),
    .link_data      (link_data[31:0])
  );
  irc_error_power u_error_power1 (
    .clk            (clk),
    .rst_n          (band_rst_n[1]),
    .scan_en        (scan_en),
    .err_valid      (err_valid[1]),
    .err_data       (err_data[47:24]),
    .power_boundary (power_boundary),
    .power_store    (power_store),
    .power_active   (power_active),
    .link_valid_in  (link_valid[2]),
    .link_data_in   (link_data[95:64]),
    .link_valid     (link_valid[1]),
    .link_data      (link_data[63:32])
  );
  irc_error_power u_error_power2 (
    .clk            (clk),
    .rst_n          (band_rst_n[2]),
    .scan_en        (scan_en),
    .err_valid      (err_valid[2]),
    .err_data       (err_data[71:48]),
    .power_boundary (power_boundary),
    .power_store    (power_store),
    .power_active   (power_active),
    .link_valid_in  (link_valid[3]),
    .link_data_in   (link_data[127:96]),
    .link_valid     (link_valid[2]),
    .link_data      (link_data[95:64])
  );
  irc_error_power u_error_power3 (
    .clk            (clk),
    .rst_n          (band_rst_n[3]),
    .scan_en        (scan_en),
    .err_valid      (err_valid[3]),
    .err_data       (err_data[95:72]),
    .power_boundary (power_boundary),
    .power_store    (power_store),
    .power_active   (power_active),
    .link_valid_in  (link_valid[4]),
    .link_data_in   (link_data[159:128]),
    .link_valid     (link_valid[3]),
    .link_data      (link_data[127:96])
  );
  // ACCUMULATORS
  irc_accumulator u_accum (
    .clk          (clk),
    .rst_n        (accum_rst_n),
    .scan_en      (scan_en),
    .link_valid   (link_valid[0]),
    .link_data    (link_data[31:0]),
    .update       (update),
    .store_entry  (store_entry),
    .clear_start  (clear_start),
    .init_done    (init_done),
    .clear_busy   (clear_busy),
    .busy         (accum_busy),
    .final_write  (final_write),
    .read_request (accum_read),
    .read_entry   (accum_entry),
    .read_band    (accum_band),
    .read_done    (accum_done),
    .read_data    (accum_data)
  );

  // SEQUENCER
  irc_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .stream_valid   (pin_valid),
    .arm            (arm),
    .stop           (stop),
    .seg_len        (seg_len),
    .seg_last_entry (seg_last_entry),
    .armed          (armed),
    .running        (running),
    .run_enable     (run_enable),
    .current_entry  (current_entry),
    .boundary       (boundary),
    .seg_start      (seg_start),
    .seg_run        (seg_run),
    .seg_index      (seg_index),
    .update         (update),
    .store_entry    (store_entry),
    .power_boundary (power_boundary),
    .power_store    (power_store),
    .power_active   (power_active),
    .update_pending (update_pending),
    .last_update    (last_update)
  );

  // REGISTER PORT
  irc_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .rst_n       (reg_clk_rst_n),
    .scan_en     (scan_en),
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

  irc_reg_bridge u_reg_bridge (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .stream_valid    (pin_valid),
    .init_done       (init_done),
    .clear_busy      (clear_busy),
    .update_pending  (update_pending || accum_busy),
    .sweep_end       (last_update && final_write),
    .update_writing  (final_write),
    .clear_start     (clear_start),
    .seq_idle        (!armed && !running),
    .run_enable      (run_enable),
    .seg_entry       (current_entry),
    .arm             (arm),
    .stop            (stop),
    .seg_len         (seg_len),
    .seg_last_entry  (seg_last_entry),
    .negate          (negate),
    .delay_minus_one (delay_minus_one),
    .mismatch        (mismatch),
    .accum_read      (accum_read),
    .accum_entry     (accum_entry),
    .accum_band      (accum_band),
    .accum_done      (accum_done),
    .accum_data      (accum_data),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

endmodule
