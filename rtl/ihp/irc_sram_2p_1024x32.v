// Two-port 1024x32 memory on IHP SG13G2, port A writing and port B reading.
module irc_sram_2p_1024x32 (
  input         clk,
  input         scan_en,
  input         write_enable,
  input  [9:0]  write_address,
  input  [31:0] write_data,
  input         read_enable,
  input  [9:0]  read_address,
  output [31:0] read_data
);

  wire        write_access = write_enable && !scan_en;
  wire        read_access = read_enable && !scan_en;
  wire [31:0] macro_data;
  reg  [31:0] capture;

  // MACRO
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_access),
    .A_WEN       (write_access),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ADDRESS CHECK
  // The macro has no conflict handling, and the delay line never reads the
  // word it writes in the same cycle.
  always @(posedge clk) begin
    if (write_access && read_access) begin
      assert (write_address != read_address);
    end
  end

  // CAPTURE
  // B_DOUT holds from one read to the next, so the register loads every cycle
  // and has no reset.
  always @(posedge clk) begin
    capture <= macro_data;
  end

  assign read_data = capture;

endmodule
