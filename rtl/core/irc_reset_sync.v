// Reset synchronizer with a scan-mode bypass.
module irc_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  wire released;

  // Assertion is asynchronous and release takes two edges of the own clock.
  irc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // In scan mode the pin drives the domain's reset past the synchronizer.
  assign rst_sync_n = scan_mode ? rst_n : released;

endmodule
