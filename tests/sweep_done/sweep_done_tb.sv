`timescale 1ns/1ps

module sweep_done_tb;

  localparam [11:0] STATUS = 12'h001;
  localparam [31:0] SWEEP_DONE = 32'h20;
  localparam integer NEVER = -1;
  localparam integer WRITE_EDGE = 8;   // edge after which a trial raises its write
  localparam integer READ_EDGE = 60;   // edge after which a trial reads STATUS

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         request = 1'b0;
  reg         hold_we = 1'b0;
  reg  [11:0] hold_addr = 12'd0;
  reg  [31:0] hold_wdata = 32'd0;
  reg         sweep_end = 1'b0;
  wire        acknowledge;
  wire [31:0] read_data;

  integer edges = 0;
  integer preset_edge = NEVER;
  integer set_edge = NEVER;
  integer fall_edge = NEVER;
  integer checks = 0;
  integer failures = 0;
  reg     last_done = 1'b0;

  always #5 clk = !clk;

  // UNIT
  // Only the register port, the set input of SWEEP_DONE and the status inputs
  // of an idle sequencer are driven.
  irc_reg_bridge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .request         (request),
    .hold_we         (hold_we),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .stream_valid    (4'h0),
    .init_done       (1'b1),
    .clear_busy      (1'b0),
    .update_pending  (1'b0),
    .sweep_end       (sweep_end),
    .update_writing  (1'b0),
    .clear_start     (),
    .seq_idle        (1'b1),
    .run_enable      (1'b0),
    .seg_entry       (9'd0),
    .arm             (),
    .stop            (),
    .seg_len         (),
    .seg_last_entry  (),
    .negate          (),
    .delay_minus_one (),
    .mismatch        (),
    .accum_read      (),
    .accum_entry     (),
    .accum_band      (),
    .accum_done      (1'b0),
    .accum_data      (32'd0),
    .cfg_req         (),
    .cfg_we          (),
    .cfg_addr        (),
    .cfg_wdata       (),
    .cfg_ack         (4'h0),
    .cfg_rdata       (128'd0)
  );

  // EDGE COUNT AND SET PULSES
  // Inputs change on the falling edge, so sweep_end is seen at exactly one
  // rising edge.
  always @(posedge clk)
    edges = edges + 1;

  always @(negedge clk) begin
    sweep_end <= (edges + 1 == preset_edge) || (edges + 1 == set_edge);
    if (last_done && !dut.sweep_done && fall_edge == NEVER)
      fall_edge = edges;
    last_done <= dut.sweep_done;
  end

  initial begin
    #200000;
    $display("FAIL sweep_done: watchdog");
    $finish;
  end

  // HANDSHAKE
  task automatic transfer(input bit write, input [11:0] address, input [31:0] data, output [31:0] value);
    @(negedge clk);
    hold_we = write;
    hold_addr = address;
    hold_wdata = data;
    request = 1'b1;
    while (!acknowledge)
      @(negedge clk);
    value = read_data;
    request = 1'b0;
    while (acknowledge)
      @(negedge clk);
  endtask

  task automatic wait_edge(input integer edge_number);
    while (edges < edge_number)
      @(negedge clk);
  endtask

  // TRIAL
  // Reset, optionally set the bit early, write 1 to bit 5 or not, set the
  // bit at set_at, and read STATUS once everything has settled.
  task automatic trial(input integer preset_at, input integer set_at, input bit write, output bit done,
                       output integer fell_at);
    reg [31:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    preset_edge = preset_at;
    set_edge = set_at;
    repeat (4) @(negedge clk);
    edges = 0;
    fall_edge = NEVER;
    rst_n = 1'b1;

    wait_edge(WRITE_EDGE);
    if (write)
      transfer(1'b1, STATUS, SWEEP_DONE, value);

    wait_edge(READ_EDGE);
    transfer(1'b0, STATUS, 32'd0, value);
    done = value[5];
    fell_at = fall_edge;
  endtask

  task automatic expect_done(input string name, input bit done, input bit wanted);
    checks = checks + 1;
    if (done === wanted) begin
      $display("pass %s: SWEEP_DONE reads %0d", name, done);
    end else begin
      $display("FAIL %s: SWEEP_DONE reads %0d, expected %0d", name, done, wanted);
      failures = failures + 1;
    end
  endtask

  // CASES
  initial begin
    bit     done;
    integer fell_at;
    integer write_edge;

    trial(NEVER, NEVER, 1'b0, done, fell_at);
    expect_done("reset value", done, 1'b0);

    trial(NEVER, 20, 1'b0, done, fell_at);
    expect_done("set alone", done, 1'b1);

    // The cycle of the write is taken from the bit's own fall.
    trial(3, NEVER, 1'b1, done, fell_at);
    expect_done("clear alone", done, 1'b0);
    write_edge = fell_at;
    checks = checks + 1;
    if (write_edge <= WRITE_EDGE || write_edge >= READ_EDGE - 20) begin
      $display("FAIL clear alone: the bit fell at edge %0d, outside the transfer", write_edge);
      failures = failures + 1;
    end else begin
      $display("pass clear alone: the write clears the bit at edge %0d", write_edge);
    end

    if (write_edge > WRITE_EDGE && write_edge < READ_EDGE - 20) begin
      trial(NEVER, write_edge - 1, 1'b1, done, fell_at);
      expect_done("set one cycle before the clear", done, 1'b0);

      trial(3, write_edge, 1'b1, done, fell_at);
      expect_done("set and clear in the same cycle, bit already set", done, 1'b1);

      trial(NEVER, write_edge, 1'b1, done, fell_at);
      expect_done("set and clear in the same cycle, bit clear", done, 1'b1);

      trial(NEVER, write_edge + 1, 1'b1, done, fell_at);
      expect_done("set one cycle after the clear", done, 1'b1);
    end

    if (failures == 0 && checks == 8)
      $display("PASS sweep_done: %0d checks", checks);
    else
      $display("FAIL sweep_done: %0d of %0d checks failed", failures + 8 - checks, 8);
    $finish;
  end

endmodule
