// Clock gate for an enable group on sky130.
module irc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
