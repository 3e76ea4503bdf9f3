// Sequential IHP cells with a setup and hold window, for the timed reset test.

// A change of D or GATE within SETUP before or HOLD after the rising clock
// edge makes the output unknown. The window is one figure for every cell,
// chosen wider than the kit's flops and clock gate need, and not read from
// the Liberty. A first stage of a two-flop synchronizer instead resolves to
// a random value, since settling there is its job. After a hold miss it
// resolves at the end of the window, as its clock-to-output would, so the
// second stage does not see the change at the same edge.

module sg13g2_dfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  parameter real SETUP = 0.15;
  parameter real HOLD = 0.05;

  realtime d_changed = -1.0e9;
  realtime clock_rose = -1.0e9;
  bit first_stage = 1'b0;
  string name;

  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 11 <= name.len(); i++)
      if (name.substr(i, i + 10) == "sync.stage1")
        first_stage = 1'b1;
  end

  function automatic logic settle(input logic value);
    if (!first_stage)
      return 1'bx;
    return 1'($urandom);
  endfunction

  always @(D) begin
    d_changed = $realtime;
    if (RESET_B === 1'b1 && $realtime - clock_rose < HOLD && $realtime > clock_rose)
      Q <= #(HOLD) settle(D);
  end

  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B !== 1'b1) begin
      Q <= (RESET_B === 1'b0) ? 1'b0 : 1'bx;
    end else begin
      clock_rose = $realtime;
      if ($realtime - d_changed < SETUP)
        Q <= settle(D);
      else
        Q <= D;
    end
  end

endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  parameter real SETUP = 0.15;
  parameter real HOLD = 0.05;

  realtime enable_changed = -1.0e9;
  realtime clock_rose = -1.0e9;
  logic enable_latched = 1'b0;
  wire enable = GATE | SCE;

  always @(enable) begin
    enable_changed = $realtime;
    if ($realtime - clock_rose < HOLD && $realtime > clock_rose)
      enable_latched = 1'bx;
    else if (CLK === 1'b0)
      enable_latched = enable;
  end

  always @(CLK) begin
    if (CLK === 1'b0)
      enable_latched = enable;
    else if (CLK === 1'b1) begin
      clock_rose = $realtime;
      if ($realtime - enable_changed < SETUP)
        enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
