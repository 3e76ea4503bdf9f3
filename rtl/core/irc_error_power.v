// Error power of one band per segment, with its stage of the power link.
module irc_error_power (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             err_valid,      // S7
  input      [23:0] err_data,
  input             power_boundary, // P+4
  input             power_store,
  input             power_active,
  input             link_valid_in,  // from the band to the east
  input      [31:0] link_data_in,
  output reg        link_valid,     // to the band to the west
  output reg [31:0] link_data
);

  reg         square_valid;
  reg  [23:0] square_sum;
  reg  [31:0] sum;

  wire        square_clk;
  wire        sum_clk;
  wire        link_clk;

  // SQUARES
  wire signed [11:0] e_i = err_data[11:0];
  wire signed [11:0] e_q = err_data[23:12];
  wire [23:0]        square_next = e_i * e_i + e_q * e_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= err_valid;
    end
  end

  irc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum <= 24'd0;
    end else begin
      square_sum <= square_next;
    end
  end

  // SEGMENT SUM
  // The sum restarts at zero at the boundary. The square present in that
  // cycle is never valid, because its newest sample carried the strobe and
  // so was not clean.
  wire [32:0] total = {1'b0, sum} + {9'd0, square_sum};
  wire        accumulate = power_active && square_valid;

  irc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (power_boundary || accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 32'd0;
    end else if (power_boundary) begin
      sum <= 32'd0;
    end else if (total[32]) begin
      sum <= 32'hffffffff;
    end else begin
      sum <= total[31:0];
    end
  end

  // LINK
  // Every band loads its sum at a storing boundary and the words then shift
  // west one band per cycle, so band 0 leaves first.
  wire load = power_boundary && power_store;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= load || link_valid_in;
    end
  end

  irc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (load || link_valid_in),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= 32'd0;
    end else if (load) begin
      link_data <= sum;
    end else begin
      link_data <= link_data_in;
    end
  end

endmodule
