// Complex LMS update of the band's taps, from the error register to the tap registers.
module irc_lms #(
  parameter NUM_TAPS = 3
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          err_valid,
  input  [23:0]                  err_data,
  input  [1:0]                   err_phase,
  input                          x_valid,
  input                          s3_valid,
  input                          out_valid,
  input  [(NUM_TAPS+5)*24-1:0]   regressors,    // entry i is the sample i+3 valid samples before S2
  input                          adapt,
  input  [4:0]                   mu_shift,
  input                          init_done,
  input                          boundary,      // drops every update not yet written
  input                          tap_load,
  input  [NUM_TAPS*36-1:0]       load_taps,
  output [NUM_TAPS*36-1:0]       taps
);

  localparam [31:0] LAST = NUM_TAPS - 1;
  localparam [2:0] LAST_TAP = LAST[2:0];

  // REGRESSOR ALIGNMENT
  // The error on the port is one cycle before S8, so its newest sample entered
  // S2 five edges ago. Every valid sample that entered since then pushes the
  // centre one entry further back.
  reg valid_delay1;
  reg valid_delay2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay1 <= 1'b0;
      valid_delay2 <= 1'b0;
    end else begin
      valid_delay1 <= out_valid;
      valid_delay2 <= valid_delay1;
    end
  end

  wire [2:0] newer = {2'd0, x_valid} + {2'd0, s3_valid} + {2'd0, out_valid} + {2'd0, valid_delay1} + {2'd0, valid_delay2};

  reg  [2:0] pointer;
  wire [2:0] pointer_next1 = (pointer == LAST_TAP) ? 3'd0 : pointer + 3'd1;
  wire [2:0] pointer_next2 = (pointer_next1 == LAST_TAP) ? 3'd0 : pointer_next1 + 3'd1;

  wire [3:0]  index_a = {1'b0, newer} + {1'b0, pointer};
  wire [3:0]  index_b = {1'b0, newer} + {1'b0, pointer_next1};
  wire [23:0] regressor_a = regressors[index_a*24 +: 24];
  wire [23:0] regressor_b = regressors[index_b*24 +: 24];

  // ERROR ROTATION
  // e * j^phi * x equals (j^phi * e) * x, so the rotation is applied to the
  // error on its way in and the regressor stays a plain register.
  wire signed [12:0] error_i = {err_data[11], err_data[11:0]};
  wire signed [12:0] error_q = {err_data[23], err_data[23:12]};
  reg  signed [12:0] rotated_i;
  reg  signed [12:0] rotated_q;

  always @* begin
    case (err_phase)
      2'd0: begin
        rotated_i = error_i;
        rotated_q = error_q;
      end
      2'd1: begin
        rotated_i = -error_q;
        rotated_q = error_i;
      end
      2'd2: begin
        rotated_i = -error_i;
        rotated_q = -error_q;
      end
      default: begin
        rotated_i = error_q;
        rotated_q = -error_i;
      end
    endcase
  end

  // S8 ERROR REGISTER
  reg               error_valid;
  reg signed [12:0] factor_i;
  reg signed [12:0] factor_q;
  reg [23:0]        second_regressor;
  reg [23:0]        operand;
  reg               second_pending;
  reg [2:0]         second_tap;
  wire              error_clk;
  wire              operand_clk;

  wire use_error = error_valid && adapt && init_done && !boundary;
  wire use_second = second_pending && !boundary;

  irc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  irc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (err_valid || use_error),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= err_valid;
    end
  end

  always @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_i <= 13'sd0;
      factor_q <= 13'sd0;
      second_regressor <= 24'd0;
    end else begin
      factor_i <= rotated_i;
      factor_q <= rotated_q;
      second_regressor <= regressor_b;
    end
  end

  // The operand register takes the first tap's sample with the error and the
  // second tap's sample one cycle later. Errors come at most every second
  // cycle, so the error register still holds during the second product.
  always @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= 24'd0;
    end else if (err_valid) begin
      operand <= regressor_a;
    end else begin
      operand <= second_regressor;
    end
  end

  // TAP POINTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      second_tap <= 3'd0;
    end else if (use_error) begin
      pointer <= pointer_next2;
      second_tap <= pointer_next1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= use_error;
    end
  end

  // S9 PRODUCTS
  wire signed [11:0] operand_i = operand[11:0];
  wire signed [11:0] operand_q = operand[23:12];
  reg               product_valid;
  reg [2:0]         product_tap;
  reg signed [24:0] product_ii;
  reg signed [24:0] product_qq;
  reg signed [24:0] product_iq;
  reg signed [24:0] product_qi;
  wire              product_clk;

  irc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (use_error || use_second),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tap <= 3'd0;
    end else begin
      product_valid <= use_error || use_second;
      product_tap <= use_error ? pointer : second_tap;
    end
  end

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= 25'sd0;
      product_qq <= 25'sd0;
      product_iq <= 25'sd0;
      product_qi <= 25'sd0;
    end else begin
      product_ii <= factor_i * operand_i;
      product_qq <= factor_q * operand_q;
      product_iq <= factor_i * operand_q;
      product_qi <= factor_q * operand_i;
    end
  end

  // S10 STEP
  // The rounding constant is added here, and so is the part of the shift in
  // whole bytes (MU_SHIFT bits 4:3). The tap stage shifts by the remaining
  // bits 2:0, which keeps the MU_SHIFT decode and its fanout out of the tap
  // path. Both parts come from the MU_SHIFT of this cycle, so a write never
  // splits one update. Above a shift of 25 the rounded step is always zero,
  // and it is cleared here.
  //
  // The tap to be updated is also taken here. The only write it can miss is
  // one at the same edge, which the pointer rules out: two writes on
  // neighbouring edges go to neighbouring taps, and a boundary drops the step.
  wire [26:0] half = (mu_shift == 5'd0 || mu_shift > 5'd25) ? 27'd0 : (27'd1 << (mu_shift - 5'd1));
  wire signed [26:0] rounded_i = {{2{product_ii[24]}}, product_ii} - {{2{product_qq[24]}}, product_qq} + half;
  wire signed [26:0] rounded_q = {{2{product_iq[24]}}, product_iq} + {{2{product_qi[24]}}, product_qi} + half;
  wire               step_zero = (mu_shift > 5'd25);
  wire [4:0]         byte_shift = {mu_shift[4:3], 3'd0};
  wire signed [26:0] coarse_i = step_zero ? 27'sd0 : (rounded_i >>> byte_shift);
  wire signed [26:0] coarse_q = step_zero ? 27'sd0 : (rounded_q >>> byte_shift);

  reg               step_valid;
  reg [2:0]         step_tap;
  reg signed [26:0] step_i;
  reg signed [26:0] step_q;
  reg [2:0]         step_shift;    // MU_SHIFT bits 2:0
  reg [35:0]        step_current;  // W_Q, W_I of the tap to be updated
  wire              step_clk;

  irc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_tap <= 3'd0;
    end else begin
      step_valid <= product_valid && !boundary;
      step_tap <= product_tap;
    end
  end

  always @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= 27'sd0;
      step_q <= 27'sd0;
      step_shift <= 3'd0;
      step_current <= 36'd0;
    end else begin
      step_i <= coarse_i;
      step_q <= coarse_q;
      step_shift <= mu_shift[2:0];
      step_current <= taps[product_tap*36 +: 36];
    end
  end

  // S11 AND S12 TAP UPDATE
  wire               tap_write = step_valid && !boundary;
  wire signed [26:0] scaled_i = step_i >>> step_shift;
  wire signed [26:0] scaled_q = step_q >>> step_shift;
  wire signed [17:0] current_i = step_current[17:0];
  wire signed [17:0] current_q = step_current[35:18];
  wire signed [27:0] updated_i = {{10{current_i[17]}}, current_i} - {scaled_i[26], scaled_i};
  wire signed [27:0] updated_q = {{10{current_q[17]}}, current_q} - {scaled_q[26], scaled_q};
  wire [17:0] saturated_i = (updated_i > 28'sd131071) ? 18'h1ffff : (updated_i < -28'sd131072) ? 18'h20000 : updated_i[17:0];
  wire [17:0] saturated_q = (updated_q > 28'sd131071) ? 18'h1ffff : (updated_q < -28'sd131072) ? 18'h20000 : updated_q[17:0];

  // TAP REGISTERS
  genvar tap;
  generate
    for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : tap_register
      wire       tap_clk;
      reg [35:0] value;  // W_Q, W_I

      irc_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_load || (tap_write && step_tap == tap)),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      always @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 36'd0;
        end else if (tap_load) begin
          value <= load_taps[36*tap +: 36];
        end else begin
          value <= {saturated_q, saturated_i};
        end
      end

      assign taps[36*tap +: 36] = value;
    end
  endgenerate

endmodule
