// Timed reset test of the register crossing's gate netlist.
`timescale 1ns/1ps
module irc_reg_crossing_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_PHASE = 3.7;       // no edge of reg_clk meets one of clk
  localparam real RESET_LENGTH = 40.0;   // the rst_n minimum, 4 clk cycles
  localparam int ACK_LIMIT = 600;

  localparam [11:0] SEG_LEN = 12'h002;
  localparam [11:0] SEG_COUNT = 12'h003;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire request;

  irc_reg_crossing dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .request   (request)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // TRIAL
  // +case=arrive: a SEG_LEN write, rst_n falling OFFSET ns after the reg_clk
  // edge EDGE edges after the request was raised.
  // +case=stale: a SEG_LEN write, then a SEG_COUNT write raised in the cycle
  // after reg_ack is seen low, rst_n falling OFFSET ns after edge EDGE of
  // the second request.
  string test_case;
  int edge_number;
  real offset;
  int seed;
  realtime reset_at = -1.0;
  realtime ack_at;
  int unknowns = 0;
  string failures = "";

  task automatic fail(input string text);
    failures = {failures, failures == "" ? "" : "; ", text};
  endtask

  bit checking = 1'b0;

  always @(posedge reg_clk) begin
    #1;
    if (checking && (^{request, reg_ack}) === 1'bx && unknowns++ == 0)
      fail($sformatf("request %b reg_ack %b at %0.3f ns", request, reg_ack, $realtime));
  end

  task automatic reset_at_edge(input realtime raised);
    realtime edge_time;
    edge_time = raised + REG_PERIOD / 2 + (edge_number - 1) * REG_PERIOD;
    reset_at = edge_time + offset;
    fork
      begin
        #(reset_at - $realtime);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // One transfer. The request is raised after a falling reg_clk edge and
  // held until reg_ack is seen high; ack_at is the rising edge that showed it.
  task automatic transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit reset_here);
    int n;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    if (reset_here)
      reset_at_edge($realtime);
    n = 0;
    do begin
      @(posedge reg_clk);
      ack_at = $realtime;
      #1;
      n++;
    end while (reg_ack !== 1'b1 && n < ACK_LIMIT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d reg_clk cycles for %03h", ACK_LIMIT, addr));
    @(negedge reg_clk);
    reg_req = 1'b0;
    n = 0;
    do begin
      @(posedge reg_clk);
      #1;
      n++;
    end while (reg_ack !== 1'b0 && n < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
  endtask

  // An acknowledge that the reset's third reg_clk edge can still bring in
  // belongs to a transfer performed before the reset (interface
  // specification, reset rules).
  function automatic bit acknowledged_before_reset();
    return reset_at >= 0.0 && ack_at < reset_at + 2.0 * REG_PERIOD + REG_PERIOD;
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] seg_len_read;
    logic [31:0] seg_count_read;
    logic [31:0] seg_len_expected;
    logic [31:0] seg_count_expected;

    if (!$value$plusargs("case=%s", test_case) || !$value$plusargs("edge=%d", edge_number) ||
        !$value$plusargs("offset=%f", offset) || !$value$plusargs("seed=%d", seed)) begin
      $display("FAIL trial: +case, +edge, +offset and +seed are required");
      $finish;
    end
    void'($urandom(seed));

    // Both resets from the start, then longer than any bound.
    #(200.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(400.0);
    checking = 1'b1;

    if (test_case == "arrive") begin
      transfer(1'b1, SEG_LEN, 32'h0000_1234, data, 1'b1);
      seg_len_expected = acknowledged_before_reset() ? 32'd256 : 32'h1234;
      seg_count_expected = 32'd1;
    end else if (test_case == "stale") begin
      transfer(1'b1, SEG_LEN, 32'h0000_1234, data, 1'b0);
      transfer(1'b1, SEG_COUNT, 32'd5, data, 1'b1);
      seg_len_expected = 32'd256;
      seg_count_expected = acknowledged_before_reset() ? 32'd1 : 32'd5;
    end else begin
      fail({"unknown case ", test_case});
    end
    #(1000.0);
    transfer(1'b0, SEG_LEN, 32'd0, seg_len_read, 1'b0);
    transfer(1'b0, SEG_COUNT, 32'd0, seg_count_read, 1'b0);
    if (seg_len_read !== seg_len_expected)
      fail($sformatf("SEG_LEN reads %0d, expected %0d", seg_len_read, seg_len_expected));
    if (seg_count_read !== seg_count_expected)
      fail($sformatf("SEG_COUNT reads %0d, expected %0d", seg_count_read, seg_count_expected));

    if (failures == "")
      $display("PASS %s edge %0d offset %0.3f: reset at %0.3f ns, reg_ack at %0.3f ns", test_case, edge_number,
               offset, reset_at, ack_at);
    else
      $display("FAIL %s edge %0d offset %0.3f: %s", test_case, edge_number, offset, failures);
    $finish;
  end

  initial begin
    #(100000.0);
    $display("FAIL %s edge %0d offset %0.3f: did not finish", test_case, edge_number, offset);
    $finish;
  end

endmodule
