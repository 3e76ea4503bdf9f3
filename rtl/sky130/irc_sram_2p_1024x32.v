// Two-port 1024x32 memory on sky130, built from four byte-wide macros.
module irc_sram_2p_1024x32 (
  input         clk,
  input         scan_en,
  input         write_enable,
  input  [9:0]  write_address,
  input  [31:0] write_data,
  input         read_enable,
  input  [9:0]  read_address,
  output [31:0] read_data
);

  wire        write_access = write_enable && !scan_en;
  wire        read_access = read_enable && !scan_en;
  wire [31:0] macro_data;
  reg         read_last;
  reg  [31:0] capture;

  // MACROS
  // Port 0 writes and port 1 reads.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro0 (
    .clk0   (clk),
    .csb0   (!write_access),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data[7:0]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_access),
    .addr1  (read_address),
    .dout1  (macro_data[7:0])
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro1 (
    .clk0   (clk),
    .csb0   (!write_access),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data[15:8]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_access),
    .addr1  (read_address),
    .dout1  (macro_data[15:8])
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro2 (
    .clk0   (clk),
    .csb0   (!write_access),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data[23:16]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_access),
    .addr1  (read_address),
    .dout1  (macro_data[23:16])
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro3 (
    .clk0   (clk),
    .csb0   (!write_access),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data[31:24]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_access),
    .addr1  (read_address),
    .dout1  (macro_data[31:24])
  );

  // ADDRESS CHECK
  // The macros have no conflict handling, and the delay line never reads the
  // word it writes in the same cycle.
  always @(posedge clk) begin
    if (write_access && read_access) begin
      assert (write_address != read_address);
    end
  end

  // CAPTURE
  // dout1 is valid after the falling edge of a read cycle and is lost soon
  // after the next rising edge, so the register loads only after a read. Like
  // the capture register, the read flag has no reset.
  always @(posedge clk) begin
    read_last <= read_access;
  end

  always @(posedge clk) begin
    if (read_last) begin
      capture <= macro_data;
    end
  end

  assign read_data = capture;

endmodule
