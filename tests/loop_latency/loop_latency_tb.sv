module loop_latency_tb;

  // CLOCKS AND PORTS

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
  wire [8:0] scan_out;
  logic [3:0] chn_valid = 4'd0;
  logic [127:0] chn_data = 128'd0;
  wire [3:0] det_valid;
  wire [127:0] det_data;

  always #5.0 clk = ~clk;

  initial begin
    #3.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  irc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .chn_valid(chn_valid),
    .chn_data(chn_data),
    .det_valid(det_valid),
    .det_data(det_data)
  );

  // PROBES

  localparam int NUM_TAPS = 3;

  wire [NUM_TAPS*36-1:0] taps [4];
  assign taps[0] = dut.u_band0.taps;
  assign taps[1] = dut.u_band1.taps;
  assign taps[2] = dut.u_band2.taps;
  assign taps[3] = dut.u_band3.taps;

  wire [3:0] out_valid = dut.out_valid;
  wire [127:0] out_data = dut.out_data;
  wire [3:0] ref_valid = dut.ref_valid;
  wire [127:0] ref_data = dut.ref_data;
  wire [3:0] err_valid = dut.err_valid;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SETTINGS

  localparam logic [11:0] A_STATUS = 12'h001;
  localparam logic [7:0] R_LMS = 8'h00;
  localparam logic [7:0] R_DELAY = 8'h01;

  localparam int DELAY = 12;            // band k+1, even
  localparam int MU_SHIFT = 4;
  localparam int FIRST_INDEX = 40;      // even, well after the window has filled
  localparam int STREAM = 120;
  localparam int WATCH = 40;            // cycles after S4 in which the taps must move
  localparam logic signed [15:0] TONE = 16'sd1024;
  localparam logic signed [15:0] IMPULSE = 16'sd8192;

  function automatic logic [11:0] band_addr(input int band, input logic [7:0] r);
    return 12'h400 + 12'(band) * 12'h100 + {4'd0, r};
  endfunction

  // WATCHDOG

  initial begin
    #5ms;
    $display("loop latency bench: watchdog expired");
    $finish;
  end

  // REGISTER PORT

  task automatic transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    do transfer(1'b0, A_STATUS, 32'd0, status); while (!status[0]);
  endtask

  // STREAM WORDS

  function automatic logic [31:0] sample_word(input logic signed [15:0] i, input logic signed [15:0] q);
    return {q, i};
  endfunction

  // Band k carries a tone at -fs/4. Error former k rotates it to fs/2, where
  // the half-band has a zero, so every error is exactly zero until the
  // impulse arrives. The tone is there because a zero regressor would leave
  // the taps standing whatever the error.
  function automatic logic [31:0] tone_word(input int index);
    case (index % 4)
      0: return sample_word(TONE, 16'sd0);
      1: return sample_word(16'sd0, -TONE);
      2: return sample_word(-TONE, 16'sd0);
      default: return sample_word(16'sd0, TONE);
    endcase
  endfunction

  function automatic logic [127:0] interleave(input logic [31:0] words [4]);
    logic [127:0] bus;
    for (int band = 0; band < 4; band++)
      for (int i = 0; i < 32; i++)
        bus[4 * i + band] = words[band][i];
    return bus;
  endfunction

  // RESET

  task automatic reset_block();
    @(negedge clk);
    chn_valid = 4'd0;
    chn_data = 128'd0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // MEASUREMENT

  int missing = 0;

  // The pairs of former k start at sample DELAY of band k, so with an even
  // DELAY an even sample index of either band enters the window on an output
  // pair. The phase printed is the one seen on err_valid.
  task automatic measure(input int band, input bit via_ref, input bit on_output);
    int neighbour;
    int source;
    int index;
    int seen;
    int change_cycle [$];
    int change_tap [$];
    logic [31:0] words [4];
    logic [31:0] impulse_word;
    logic [NUM_TAPS*36-1:0] last_taps;
    string path;
    string phase;
    string reason;

    neighbour = (band + 1) % 4;
    source = via_ref ? neighbour : band;
    index = FIRST_INDEX + (on_output ? 0 : 1);
    path = via_ref ? "ref" : "out";
    phase = "unknown";
    impulse_word = via_ref ? 32'd0 : tone_word(index);
    impulse_word[15:0] = impulse_word[15:0] + IMPULSE;

    reset_block();
    wait_init_done();
    write_reg(band_addr(neighbour, R_DELAY), DELAY);
    write_reg(band_addr(band, R_LMS), (MU_SHIFT << 8) | 1);
    repeat (16) @(negedge clk);

    // Play the stream and watch S4 and the taps
    seen = -1;
    last_taps = taps[band];
    reason = "";
    for (int s = 0; s < STREAM; s++) begin
      @(negedge clk);

      if (seen < 0) begin
        if (via_ref && ref_valid[source] && ref_data[32 * source +: 32] == impulse_word)
          seen = cycle;
        if (!via_ref && out_valid[source] && out_data[32 * source +: 32] == impulse_word)
          seen = cycle;
      end
      for (int t = 0; t < NUM_TAPS; t++)
        if (taps[band][36 * t +: 36] !== last_taps[36 * t +: 36]) begin
          change_cycle.push_back(cycle);
          change_tap.push_back(t);
        end
      last_taps = taps[band];
      if (seen >= 0 && cycle == seen + 3)
        phase = err_valid[band] ? "output" : "missed";

      for (int k = 0; k < 4; k++)
        words[k] = 32'd0;
      words[band] = tone_word(s);
      if (s == index)
        words[source] = impulse_word;
      chn_valid = 4'hf;
      chn_data = interleave(words);
    end
    chn_valid = 4'd0;

    // First error's two taps
    if (seen < 0)
      reason = "impulse never seen at S4";
    else if (change_cycle.size() > 0 && change_cycle[0] < seen)
      reason = $sformatf("tap %0d moved at cycle %0d, before the impulse", change_tap[0], change_cycle[0]);
    else if (change_cycle.size() < 2 || change_cycle[1] > seen + WATCH)
      reason = $sformatf("fewer than two tap changes within %0d cycles", WATCH);
    else if (change_cycle[1] != change_cycle[0] + 1 || change_tap[1] != (change_tap[0] + 1) % NUM_TAPS)
      reason = $sformatf("tap %0d at cycle %0d and tap %0d at cycle %0d are not one error's pair",
                         change_tap[0], change_cycle[0] - seen, change_tap[1], change_cycle[1] - seen);

    if (reason != "") begin
      missing++;
      $display("band %0d path %s phase %s latency missing: %s", band, path, on_output ? "output" : "missed", reason);
    end else begin
      $display("band %0d path %s phase %s latency %0d (tap %0d at %0d, tap %0d at %0d)",
               band, path, phase, change_cycle[1] - seen,
               change_tap[0], change_cycle[0] - seen, change_tap[1], change_cycle[1] - seen);
    end
  endtask

  // RUN

  initial begin
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    for (int band = 0; band < 4; band++)
      for (int via_ref = 0; via_ref < 2; via_ref++)
        for (int on_output = 1; on_output >= 0; on_output--)
          measure(band, via_ref[0], on_output[0]);
    $display("loop latency bench done, %0d measurements missing", missing);
    $finish;
  end

endmodule
