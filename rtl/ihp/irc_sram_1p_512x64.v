// Single-port 512x64 memory on IHP SG13G2 with its read capture register.
module irc_sram_1p_512x64 (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [8:0]  address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  output [63:0] read_data
);

  wire        access = enable && !scan_en;
  wire [63:0] macro_data;
  reg  [63:0] capture;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access && write),
    .A_REN       (access && !write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CAPTURE
  // A_DOUT holds from one read to the next, so the register loads every cycle
  // and has no reset.
  always @(posedge clk) begin
    capture <= macro_data;
  end

  assign read_data = capture;

endmodule
