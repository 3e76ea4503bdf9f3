// Delay line that returns the band's own output DELAY valid samples late, aligned at S4.
module irc_delay_line (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             x_valid,           // S2
  input             s3_valid,
  input             out_valid,         // S4
  input      [31:0] out_data,
  input      [9:0]  delay_minus_one,
  input             delay_restart,     // DELAY written in this cycle
  output reg        ref_valid,
  output reg [31:0] ref_data
);

  // WRITE SIDE
  // The output register and its index form the one-word write register. The
  // first sample after reset gets index 1.
  wire       sample_clk;
  reg [9:0]  out_index;
  reg [31:0] older1;     // y two samples before the one entering S4
  reg [31:0] older2;     // y three samples before

  irc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 10'd0;
      older1 <= 32'd0;
      older2 <= 32'd0;
    end else begin
      out_index <= out_index + 10'd1;
      older1 <= out_data;
      older2 <= older1;
    end
  end

  // READ SIDE
  // The read for a sample starts while it is still on the input port, two
  // cycles before S3, and the port's sample comes after those at S2 and S3.
  // Read and write addresses can meet only for DELAY of 1 to 3, which are
  // served from registers, so the memory is not read then.
  wire [9:0]  read_address = out_index - delay_minus_one + {9'd0, x_valid} + {9'd0, s3_valid};
  wire        read_enable = (delay_minus_one >= 10'd3);
  wire [31:0] read_data;

  irc_sram_2p_1024x32 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (out_valid),
    .write_address (out_index),
    .write_data    (out_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // FILL COUNT
  // Valid samples at S4 since the last restart, held once it reaches 1024.
  wire       fill_clk;
  reg [10:0] filled;
  wire [10:0] filled_next = filled + {10'd0, out_valid};

  irc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (delay_restart || (out_valid && !filled[10])),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 11'd0;
    end else if (delay_restart) begin
      filled <= 11'd0;
    end else begin
      filled <= filled_next;
    end
  end

  // REFERENCE REGISTER
  // A restart clears the count at the same edge, so the reference loaded then
  // is never valid.
  wire ref_load = s3_valid && !delay_restart && (filled[10] || (filled_next > {1'b0, delay_minus_one}));
  reg [31:0] reference;
  wire       ref_clk;

  always @* begin
    case (delay_minus_one)
      10'd0: reference = out_data;
      10'd1: reference = older1;
      10'd2: reference = older2;
      default: reference = read_data;
    endcase
  end

  irc_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_load),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= ref_load;
    end
  end

  always @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_data <= 32'd0;
    end else begin
      ref_data <= reference;
    end
  end

endmodule
