// Conjugate-branch FIR of one band, with its input, product and output registers.
module irc_fir #(
  parameter NUM_TAPS = 3
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          in_valid,
  input      [31:0]              in_data,
  input      [NUM_TAPS*36-1:0]   taps,          // tap t: W_Q in 36t+35:36t+18, W_I in 36t+17:36t
  output reg                     x_valid,       // S2
  output reg                     s3_valid,
  output reg                     out_valid,     // S4
  output reg [31:0]              out_data,
  output     [(NUM_TAPS+5)*24-1:0] regressors     // samples three and more back, upper 12 bits of Q and I
);

  localparam HISTORY = NUM_TAPS + 7;

  // S2 SAMPLE AND HISTORY
  // Entry 0 is the sample at S2, entry i the i-th valid sample before it.
  wire       sample_clk;
  reg [31:0] sample;
  reg [HISTORY*24-1:0] history;  // entries 1 to HISTORY, entry i at 24i-1:24i-24

  irc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= in_valid;
    end
  end

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 32'd0;
      history <= {HISTORY*24{1'b0}};
    end else begin
      sample <= in_data;
      history <= {history[(HISTORY-1)*24-1:0], sample[31:20], sample[15:4]};
    end
  end

  assign regressors = history[HISTORY*24-1:3*24-24];

  // CONJUGATE PRODUCTS
  // P_I(t) = xi*wi + xq*wq and P_Q(t) = xi*wq - xq*wi, kept as four separate
  // products so that S2 holds only the multiplier.
  wire [NUM_TAPS*88-1:0] products;

  genvar tap;
  generate
    for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : conjugate
      wire signed [11:0] xi;
      wire signed [11:0] xq;
      wire signed [9:0]  wi = taps[36*tap+8 +: 10];
      wire signed [9:0]  wq = taps[36*tap+26 +: 10];

      if (tap == 0) begin : newest
        assign xi = sample[15:4];
        assign xq = sample[31:20];
      end else begin : older
        assign xi = history[24*tap-24 +: 12];
        assign xq = history[24*tap-12 +: 12];
      end

      wire signed [21:0] ii = xi * wi;
      wire signed [21:0] qq = xq * wq;
      wire signed [21:0] iq = xi * wq;
      wire signed [21:0] qi = xq * wi;

      assign products[88*tap +: 88] = {qi, iq, qq, ii};
    end
  endgenerate

  // S3 PRODUCTS
  wire                   product_clk;
  reg [NUM_TAPS*88-1:0]  product;
  reg [31:0]             delayed_sample;

  irc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= x_valid;
    end
  end

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= {NUM_TAPS*88{1'b0}};
      delayed_sample <= 32'd0;
    end else begin
      product <= products;
      delayed_sample <= sample;
    end
  end

  // SUM, SCALE AND SATURATE
  // Shifting x up by 7 lets one floor shift serve x + (sum >>> 7).
  reg signed [25:0] sum_i;
  reg signed [25:0] sum_q;
  integer index;

  always @* begin
    sum_i = {{3{delayed_sample[15]}}, delayed_sample[15:0], 7'd0};
    sum_q = {{3{delayed_sample[31]}}, delayed_sample[31:16], 7'd0};
    for (index = 0; index < NUM_TAPS; index = index + 1) begin
      sum_i = sum_i + {{4{product[88*index+21]}}, product[88*index +: 22]};
      sum_i = sum_i + {{4{product[88*index+43]}}, product[88*index+22 +: 22]};
      sum_q = sum_q + {{4{product[88*index+65]}}, product[88*index+44 +: 22]};
      sum_q = sum_q - {{4{product[88*index+87]}}, product[88*index+66 +: 22]};
    end
  end

  wire signed [18:0] scaled_i = sum_i[25:7];
  wire signed [18:0] scaled_q = sum_q[25:7];
  wire [15:0] y_i = (scaled_i > 19'sd32767) ? 16'h7fff : (scaled_i < -19'sd32768) ? 16'h8000 : scaled_i[15:0];
  wire [15:0] y_q = (scaled_q > 19'sd32767) ? 16'h7fff : (scaled_q < -19'sd32768) ? 16'h8000 : scaled_q[15:0];

  // S4 OUTPUT
  wire out_clk;

  irc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
    end else begin
      out_data <= {y_q, y_i};
    end
  end

endmodule
