// Register port on the reg_clk side.
module irc_reg_port (
  input             reg_clk,
  input             rst_n,        // synchronized reg_clk reset
  input             scan_en,
  input             reg_req,
  input             reg_we,
  input      [11:0] reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,
  output reg        request,      // level to the clk side
  output reg        hold_we,
  output reg [11:0] hold_addr,
  output reg [31:0] hold_wdata,
  input             acknowledge,  // level from the clk side
  input      [31:0] read_data     // clk side holding register
);

  wire acknowledge_seen;
  wire raise;
  wire arrive;
  wire hold_clk;
  wire rdata_clk;

  // ACKNOWLEDGE SYNCHRONIZER
  // Only the reg_clk reset clears it. A clk reset reaches this side as the
  // clk side's cleared acknowledge, through the first stage alone, so every
  // reg_clk register and clock-gate enable sees it at a reg_clk edge.
  irc_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // HANDSHAKE
  // A new request waits for the returned acknowledge to be low, so an
  // acknowledge still in flight from an earlier transfer is never taken for it.
  assign raise = reg_req && !reg_ack && !request && !acknowledge_seen;
  assign arrive = request && acknowledge_seen;

  always @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (arrive) begin
      request <= 1'b0;
    end
  end

  always @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (arrive && reg_req) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // READ DATA
  irc_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (arrive && reg_req),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // HOLDING REGISTERS
  // No reset, so that a reg_rst_n in mid-transfer cannot change what the
  // clk side is about to capture.
  irc_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

endmodule
