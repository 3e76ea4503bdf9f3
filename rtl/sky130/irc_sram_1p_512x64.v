// Single-port 512x64 memory on sky130, built from two 32-bit macros.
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
  reg         read_last;
  reg  [63:0] capture;

  // The macros mask by byte, and each byte follows its lowest mask bit.
  wire [3:0] byte_mask_low = {write_mask[24], write_mask[16], write_mask[8], write_mask[0]};
  wire [3:0] byte_mask_high = {write_mask[56], write_mask[48], write_mask[40], write_mask[32]};

  // MACROS
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (!access),
    .web0   (!write),
    .wmask0 (byte_mask_low),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (macro_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (!access),
    .web0   (!write),
    .wmask0 (byte_mask_high),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (macro_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // CAPTURE
  // dout0 is valid after the falling edge of a read cycle and is lost soon
  // after the next rising edge, so the register loads only after a read. Like
  // the capture register, the read flag has no reset.
  always @(posedge clk) begin
    read_last <= access && !write;
  end

  always @(posedge clk) begin
    if (read_last) begin
      capture <= macro_data;
    end
  end

  assign read_data = capture;

endmodule
