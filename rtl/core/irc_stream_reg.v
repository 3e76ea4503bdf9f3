// Valid-qualified register stage of one 32-bit sample stream.
module irc_stream_reg (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             valid_in,
  input      [31:0] data_in,
  output reg        valid_out,
  output reg [31:0] data_out
);

  wire data_clk;

  irc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // VALID
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // DATA
  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= 32'd0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
