// Clock gate for an enable group on IHP SG13G2.
module irc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
