module irc_tb;

  // CLOCKS AND PORTS

  // reg_clk runs 0.25 % slow of 25 MHz so that its phase slides against clk
  // by 0.1 ns per cycle. The offset keeps its edges clear of every clk edge.
  localparam real REG_HALF_NS = 20.05;
  localparam real REG_OFFSET_NS = 3.313;

  real clk_period = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  logic [3:0] chn_valid = 4'd0;
  logic [127:0] chn_data = 128'd0;
  wire [3:0] det_valid;
  wire [127:0] det_data;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chn_valid(chn_valid),
    .chn_data(chn_data),
    .det_valid(det_valid),
    .det_data(det_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_OFFSET_NS);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // ADDRESSES AND RESET VALUES

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h001;
  localparam logic [11:0] A_SEG_LEN = 12'h002;
  localparam logic [11:0] A_SEG_COUNT = 12'h003;
  localparam logic [11:0] A_SEG_INDEX = 12'h004;
  localparam logic [11:0] A_NEGATE = 12'h005;
  localparam logic [7:0] R_LMS = 8'h00;
  localparam logic [7:0] R_DELAY = 8'h01;
  localparam logic [7:0] R_TAP_INDEX = 8'h02;
  localparam logic [7:0] R_TAP_CMD = 8'h03;
  localparam logic [7:0] R_TAP_WORD = 8'h04;
  localparam logic [7:0] R_TAP_LIVE = 8'h10;
  localparam int NUM_TAPS = 3;

  localparam logic [31:0] ST_INIT_DONE = 32'h01;
  localparam logic [31:0] ST_RUNNING = 32'h02;
  localparam logic [31:0] ST_MISMATCH = 32'h04;
  localparam logic [31:0] ST_CMD_ERROR = 32'h08;
  localparam logic [31:0] ST_CLEAR_BUSY = 32'h10;
  localparam logic [31:0] ST_SWEEP_DONE = 32'h20;
  localparam logic [31:0] ST_SEQ_BUSY = 32'h40;
  localparam logic [31:0] ST_SEQ = ST_RUNNING | ST_SEQ_BUSY;
  localparam logic [31:0] ST_FIELDS = 32'h7f;

  localparam logic [31:0] SEG_LEN_RESET = 32'd256;
  localparam logic [31:0] SEG_COUNT_RESET = 32'd1;
  localparam logic [31:0] LMS_RESET = 32'h0000_1000;
  localparam logic [31:0] DELAY_RESET = 32'd1;

  function automatic logic [11:0] band_addr(input int band, input logic [7:0] r);
    return 12'h400 + 12'(band) * 12'h100 + {4'd0, r};
  endfunction

  // ERRORS AND END OF RUN

  int errors = 0;
  string test_name = "workload";
  string case_name = "";
  string cases_dir = "tests/cases";
  real watchdog_ns = 200000.0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    else if (errors == 13)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note(input string text);
    $display("note: %s", text);
  endfunction

  task automatic finish_run();
    if (clk_resets > 0)
      $display("%0d rst_n resets, %0d reg_rst_n resets, %0d samples checked as y = x", clk_resets, reg_resets, self_samples);
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, test %s)", errors, test_name);
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns && errors < 20)
      #(1000.0);
    if (errors < 20)
      error($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // BAND WORDS

  function automatic logic [31:0] band_word(input logic [127:0] bus, input int band);
    logic [31:0] word;
    for (int i = 0; i < 32; i++)
      word[i] = bus[4 * i + band];
    return word;
  endfunction

  // CAPTURE HISTORY

  // A sample captured at the pin register leaves on det_* after the sixth
  // edge that follows. Each edge records what it captured, and the monitor
  // looks six edges back.
  localparam int LATENCY = 6;
  localparam int SELF_EDGES = 480;      // captures after rst_n that surely see zero taps

  localparam int C_NEVER = 0;           // captured in reset or in the three edges of its release
  localparam int C_MUST = 1;

  localparam int K_FREE = 0;            // data not predicted
  localparam int K_SELF = 1;            // y equals x
  localparam int K_CASE = 2;            // from the model's expected stream

  typedef struct {
    logic [3:0] valid;
    logic [127:0] data;
    int epoch;
    int cls;
    int kind;
    int cycle;
  } capture_t;

  capture_t history [16];
  longint clk_edges = 0;
  realtime clk_rise_ns = 0.0;
  int rel_edges = 0;
  int epoch = 0;
  int low_edges = 0;
  int drive_kind = K_FREE;
  int drive_cycle = -1;
  int bypass_captures = 0;              // captured within three edges of a release in scan mode
  event clk_tick;

  initial
    for (int i = 0; i < 16; i++) begin
      history[i].valid = 4'd0;
      history[i].data = 128'd0;
      history[i].epoch = -1;
      history[i].cls = C_NEVER;
      history[i].kind = K_FREE;
      history[i].cycle = -1;
    end

  always @(posedge clk) begin
    capture_t c;
    clk_edges++;
    clk_rise_ns = $realtime;
    if (!rst_n) begin
      rel_edges = 0;
      low_edges++;
    end else if (rel_edges < 1000000) begin
      rel_edges++;
    end
    c.valid = chn_valid;
    c.data = chn_data;
    c.epoch = epoch;
    c.cycle = drive_cycle;
    // scan_mode takes rst_n past the synchronizer, so no capture after the
    // release is dropped
    c.cls = (!rst_n || (rel_edges <= 3 && !scan_mode)) ? C_NEVER : C_MUST;
    if (scan_mode && rst_n && rel_edges <= 3 && chn_valid != 4'd0)
      bypass_captures++;
    c.kind = drive_kind;
    if (c.kind == K_FREE && rst_n && rel_edges <= SELF_EDGES)
      c.kind = K_SELF;
    history[int'(clk_edges % 16)] = c;
  end

  // DETECTOR MONITOR

  logic [31:0] expect_q [4][$];
  logic [31:0] last_word [4] = '{default: 32'd0};
  int seen_epoch = 0;
  bit clk_checks_on = 1'b0;
  int case_samples [4] = '{default: 0};
  int case_bad = 0;
  int self_samples = 0;
  longint window_bits = 0;
  realtime window_first = -1.0;
  realtime window_last = -1.0;
  bit window_open = 1'b0;

  task automatic check_detector();
    capture_t c;
    c = history[int'((clk_edges - LATENCY) % 16)];
    if (epoch != seen_epoch) begin
      for (int k = 0; k < 4; k++)
        last_word[k] = 32'd0;
      seen_epoch = epoch;
    end
    for (int k = 0; k < 4; k++) begin
      logic [31:0] got;
      bit due;
      got = band_word(det_data, k);
      due = clk_edges > LATENCY && c.valid[k] && c.cls != C_NEVER && c.epoch == epoch && rst_n;
      if (det_valid[k]) begin
        if (!due) begin
          string why;
          why = "chn_valid was low";
          if (c.cls == C_NEVER)
            why = "captured in reset or within three edges of its release";
          else if (c.epoch != epoch || !rst_n)
            why = "rst_n was asserted since";
          error($sformatf("band %0d: det_valid high with no sample due (stream cycle %0d, %s)", k, c.cycle, why));
        end else if (c.kind == K_CASE) begin
          if (expect_q[k].size() == 0) begin
            error($sformatf("band %0d: extra sample %08h from stream cycle %0d after %0d expected",
                            k, got, c.cycle, case_samples[k]));
          end else begin
            logic [31:0] want;
            want = expect_q[k].pop_front();
            if (got !== want) begin
              case_bad++;
              error($sformatf("band %0d sample %0d (stream cycle %0d): expected %08h, got %08h",
                              k, case_samples[k], c.cycle, want, got));
            end
          end
          case_samples[k]++;
        end else if (c.kind == K_SELF) begin
          self_samples++;
          if (got !== band_word(c.data, k))
            error($sformatf("band %0d: before the init pass ends y must equal x, input %08h, got %08h",
                            k, band_word(c.data, k), got));
        end
        if (window_open && c.kind == K_CASE) begin
          if (window_first < 0.0)
            window_first = $realtime;
          window_last = $realtime;
          window_bits += 32;
        end
        last_word[k] = got;
      end else begin
        if (due)
          error($sformatf("band %0d: sample from stream cycle %0d missing, det_valid low %0d cycles after chn_valid",
                          k, c.cycle, LATENCY));
        if (got !== last_word[k])
          error($sformatf("band %0d: det_data changed to %08h while det_valid low (held %08h)",
                          k, got, last_word[k]));
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_checks_on)
      check_detector();
    -> clk_tick;
  end

  task automatic wait_clk(input int n);
    repeat (n) @(clk_tick);
  endtask

  // TRAFFIC

  localparam int T_IDLE = 0;
  localparam int T_RANDOM = 1;
  localparam int T_CASE = 2;

  int traffic = T_IDLE;
  int valid_percent = 85;
  int unequal_per_mille = 0;
  int inject_unequal = 0;

  initial
    forever begin
      @(clk_tick);
      if (traffic != T_CASE) begin
        logic [3:0] valid;
        valid = ($urandom_range(99) < valid_percent) ? 4'hf : 4'h0;
        if (inject_unequal > 0) begin
          valid = 4'b1101;
          inject_unequal--;
        end else if (unequal_per_mille > 0 && $urandom_range(999) < unequal_per_mille) begin
          valid = 4'($urandom_range(14) + 1);
        end
        if (traffic == T_IDLE)
          valid = 4'd0;
        chn_valid = valid;
        chn_data = {$urandom, $urandom, $urandom, $urandom};
        drive_kind = K_FREE;
        drive_cycle = -1;
      end
    end

  // REGISTER PORT MONITOR

  event reg_tick;
  longint reg_ticks = 0;
  logic ack_now = 1'b0;
  logic ack_prev = 1'b0;
  logic [31:0] rdata_now = 32'd0;
  logic [31:0] rdata_prev = 32'd0;
  logic req_at_edge = 1'b0;
  logic we_at_edge = 1'b0;
  bit reg_checks_on = 1'b0;
  int reg_low_edges = 0;
  realtime rst_low_since = -1.0;        // time rst_n fell, while it is low
  realtime req_raised_at = 0.0;
  longint req_raised_edge = 0;
  longint ack_rose_edge = 0;
  longint ack_rose_tick = 0;

  always @(posedge reg_clk) begin
    req_at_edge = reg_req;
    we_at_edge = reg_we;
    if (!reg_rst_n)
      reg_low_edges++;
  end

  task automatic check_port();
    bit rose;
    bit fell;
    rose = ack_now && !ack_prev;
    fell = !ack_now && ack_prev;
    if (!reg_rst_n) begin
      if (ack_now)
        error("reg_ack high while reg_rst_n is asserted");
      if (rdata_now != 32'd0)
        error($sformatf("reg_rdata %08h while reg_rst_n is asserted", rdata_now));
      return;
    end
    if (rose && !req_at_edge)
      error("reg_ack rose while reg_req was low");
    if (fell && req_at_edge)
      error("reg_ack fell while reg_req was still high");
    if (rdata_now !== rdata_prev && !rose)
      error($sformatf("reg_rdata changed from %08h to %08h without reg_ack rising", rdata_prev, rdata_now));
    if (rose && we_at_edge && rdata_now != 32'd0)
      error($sformatf("reg_rdata %08h on the acknowledge of a write", rdata_now));
    if (rose && !rst_n && rst_low_since >= 0.0 && rst_low_since <= req_raised_at)
      error("reg_ack rose for a request raised while rst_n was asserted");
  endtask

  always @(negedge reg_clk) begin
    reg_ticks++;
    ack_now = reg_ack;
    rdata_now = reg_rdata;
    if (ack_now && !ack_prev) begin
      ack_rose_edge = clk_edges;
      ack_rose_tick = reg_ticks;
    end
    if (reg_checks_on)
      check_port();
    ack_prev = ack_now;
    rdata_prev = rdata_now;
    -> reg_tick;
  end

  task automatic wait_reg(input int n);
    repeat (n) @(reg_tick);
  endtask

  // HOST

  localparam int ACK_LIMIT = 600;      // reg_clk cycles, covers a wait for the init pass

  localparam int X_DONE = 0;
  localparam int X_ABANDONED = 1;
  localparam int X_TIMEOUT = 2;

  bit port_busy = 1'b0;
  int xfer_serial = 0;
  longint xfer_req_tick = 0;
  int stream_now = -1;

  task automatic scramble_fields();
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  // One thread drives the port, and callers hand it a transfer and wait,
  // which keeps the generated code small. A transfer is raised in the
  // reg_tick of the call (now = 1) or the next one. The request fields carry
  // random values whenever no request is up, which the block must ignore.
  bit host_we = 1'b0;
  logic [11:0] host_addr = 12'd0;
  logic [31:0] host_wdata = 32'd0;
  bit host_now = 1'b0;
  logic [31:0] host_rdata = 32'd0;
  int host_status = X_DONE;
  int host_serial = 0;
  int host_finished = 0;

  initial
    forever begin
      int n;
      int hold;
      wait (host_serial != host_finished);
      if (!host_now)
        @(reg_tick);
      while (ack_now || !reg_rst_n)
        @(reg_tick);
      reg_we = host_we;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
      reg_req = 1'b1;
      req_raised_at = $realtime;
      req_raised_edge = clk_edges;
      xfer_req_tick = reg_ticks;
      xfer_serial++;
      host_status = X_DONE;
      host_rdata = 32'd0;
      n = 0;
      do begin
        @(reg_tick);
        n++;
      end while (!ack_now && reg_rst_n && n < ACK_LIMIT);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        host_status = X_ABANDONED;
      end else if (!ack_now) begin
        reg_req = 1'b0;
        host_status = X_TIMEOUT;
        error($sformatf("no reg_ack within %0d reg_clk cycles for a transfer to %03h (reg_we %b)", ACK_LIMIT,
                        host_addr, host_we));
        finish_run();
      end else begin
        host_rdata = rdata_now;
        hold = $urandom_range(3) == 0 ? $urandom_range(4, 12) : $urandom_range(2);
        repeat (hold) begin
          @(reg_tick);
          if (!reg_rst_n)
            break;
        end
        reg_req = 1'b0;
        if (reg_rst_n) begin
          scramble_fields();
          n = 0;
          do begin
            @(reg_tick);
            n++;
          end while (ack_now && reg_rst_n && n < ACK_LIMIT);
          if (ack_now) begin
            error($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
            finish_run();
          end
        end
      end
      if (reg_rst_n)
        scramble_fields();
      host_finished = host_serial;
    end

  task automatic xfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                      output logic [31:0] rdata, output int status, input bit now = 1'b0);
    wait (!port_busy);
    port_busy = 1'b1;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_now = now;
    host_serial++;
    wait (host_finished == host_serial);
    rdata = host_rdata;
    status = host_status;
    port_busy = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    xfer(1'b1, addr, data, unused, status);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    int status;
    xfer(1'b0, addr, 32'd0, data, status);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want,
                            input logic [31:0] mask, input string what);
    logic [31:0] got;
    read_reg(addr, got);
    if ((got & mask) !== (want & mask))
      error($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, got, want, mask));
  endtask

  task automatic poll_reg(input logic [11:0] addr, input logic [31:0] want,
                          input logic [31:0] mask, input int limit, input string what);
    logic [31:0] got;
    int n;
    n = 0;
    do begin
      read_reg(addr, got);
      n++;
    end while ((got & mask) !== (want & mask) && n < limit);
    if ((got & mask) !== (want & mask))
      error($sformatf("%s: %0d reads of %03h, last %08h, never %08h under mask %08h", what, n, addr, got, want, mask));
  endtask

  // RESETS

  localparam int RK_CLK = 0;
  localparam int RK_REG = 1;
  localparam int RK_BOTH = 2;

  int clk_resets = 0;
  int reg_resets = 0;
  realtime clk_release_ns = 0.0;

  task automatic assert_clk_reset();
    rst_n = 1'b0;
    epoch++;
    clk_resets++;
    rst_low_since = $realtime;
  endtask

  task automatic release_clk_reset();
    rst_n = 1'b1;
    rst_low_since = -1.0;
    clk_release_ns = $realtime;
  endtask

  // A reset is held for its minimum length in time, 4 periods of its own
  // clock, and released on the first falling edge of that clock after it.
  // Assertions fall between the other domain's edges, so each pulse spans
  // exactly four rising edges of its clock.
  task automatic clk_reset_pulse(input int cycles);
    assert_clk_reset();
    #(cycles * clk_period);
    release_clk_reset();
  endtask

  task automatic reg_reset_pulse(input int cycles);
    realtime start;
    start = $realtime;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_resets++;
    do
      @(reg_tick);
    while ($realtime < start + cycles * 2.0 * REG_HALF_NS - 0.01);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int clk_cycles, input int reg_cycles);
    fork
      clk_reset_pulse(clk_cycles);
      reg_reset_pulse(reg_cycles);
    join
  endtask

  task automatic reset_pulse(input int kind);
    if (kind == RK_CLK)
      clk_reset_pulse(4);
    else if (kind == RK_REG)
      reg_reset_pulse(4);
    else
      both_reset_pulse(4, 4);
  endtask

  // The first reset acts on an unknown start state. Both resets are first
  // held inactive for a few cycles so that the synchronizers' outputs rise
  // and the assertion gives every asynchronous reset a falling edge, which a
  // simulator needs when a register's clock is gated off. The checks wait
  // until both domains have seen two clock edges in reset.
  task automatic power_on_reset();
    #(4.0 * 2.0 * REG_HALF_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rst_low_since = $realtime;
    wait (low_edges >= 2 && reg_low_edges >= 2);
    epoch++;
    clk_checks_on = 1'b1;
    reg_checks_on = 1'b1;
    wait_reg(3);
    @(clk_tick);
    release_clk_reset();
    @(reg_tick);
    reg_rst_n = 1'b1;
  endtask

  // REGISTER SHADOW

  // The plain registers are tracked exactly. Fields that depend on the
  // sequencer, the init pass or the traffic are compared only while known.
  logic [31:0] sh_seg_len;
  logic [31:0] sh_seg_count;
  logic [31:0] sh_negate;
  logic [31:0] sh_lms [4];
  logic [31:0] sh_delay [4];
  logic [31:0] sh_tap_index [4];
  logic [127:0] sh_tap_word [4];
  bit sh_tap_word_known [4];
  bit cmd_error_known;
  bit cmd_error_value;
  bit mismatch_known;
  bit init_done_seen;
  bit seq_idle_known;
  bit sweep_done_known;
  bit sweep_done_value;
  bit seq_ever_armed;
  bit run_known;
  bit run_value;
  bit taps_zero;
  bit accum_zero;

  task automatic shadow_reset();
    sh_seg_len = SEG_LEN_RESET;
    sh_seg_count = SEG_COUNT_RESET;
    sh_negate = 32'd0;
    for (int k = 0; k < 4; k++) begin
      sh_lms[k] = LMS_RESET;
      sh_delay[k] = DELAY_RESET;
      sh_tap_index[k] = 32'd0;
      sh_tap_word[k] = 128'd0;
      sh_tap_word_known[k] = 1'b1;
    end
    cmd_error_known = 1'b1;
    cmd_error_value = 1'b0;
    mismatch_known = 1'b0;
    init_done_seen = 1'b0;
    seq_idle_known = 1'b1;
    sweep_done_known = 1'b1;
    sweep_done_value = 1'b0;
    seq_ever_armed = 1'b0;
    run_known = 1'b1;
    run_value = 1'b0;
    taps_zero = 1'b1;
    accum_zero = 1'b1;
  endtask

  function automatic logic [31:0] stored_seg_len(input logic [31:0] data);
    return data[15:0] < 16'd64 ? 32'd64 : {16'd0, data[15:0]};
  endfunction

  function automatic logic [31:0] stored_seg_count(input logic [31:0] data);
    if (data[9:0] == 10'd0)
      return 32'd1;
    return data[9:0] > 10'd512 ? 32'd512 : {22'd0, data[9:0]};
  endfunction

  function automatic logic [31:0] stored_delay(input logic [31:0] data);
    if (data[10:0] == 11'd0)
      return 32'd1;
    return data[10:0] > 11'd1024 ? 32'd1024 : {21'd0, data[10:0]};
  endfunction

  function automatic bit unlisted(input logic [11:0] addr);
    if (addr < 12'h400)
      return addr > A_NEGATE;
    if (addr < 12'h800)
      return (addr[7:0] >= 8'h08 && addr[7:0] < R_TAP_LIVE) || addr[7:0] >= R_TAP_LIVE + 8'(2 * NUM_TAPS);
    return 1'b0;
  endfunction

  // What a read must give: value under mask, and whether the upper 14 bits
  // must copy bit 17 (live taps).
  task automatic predict(input logic [11:0] addr, output logic [31:0] value,
                         output logic [31:0] mask, output bit sign18);
    int band;
    logic [7:0] r;
    value = 32'd0;
    mask = 32'hffff_ffff;
    sign18 = 1'b0;
    band = int'(addr[9:8]);
    r = addr[7:0];
    if (unlisted(addr))
      return;
    if (addr >= 12'h800) begin
      if (!accum_zero)
        mask = 32'd0;
      return;
    end
    if (addr >= 12'h400) begin
      if (r == R_LMS)
        value = sh_lms[band];
      else if (r == R_DELAY)
        value = sh_delay[band];
      else if (r == R_TAP_INDEX)
        value = sh_tap_index[band];
      else if (r >= R_TAP_WORD && r < R_TAP_WORD + 8'd4) begin
        value = sh_tap_word[band][32 * (r - R_TAP_WORD) +: 32];
        if (!sh_tap_word_known[band])
          mask = 32'd0;
      end else if (r >= R_TAP_LIVE && !taps_zero) begin
        mask = 32'd0;
        sign18 = 1'b1;
      end
      return;
    end
    case (addr)
      A_CTRL: begin
        value = {31'd0, run_value};
        mask = run_known ? 32'hffff_ffff : 32'hffff_fffe;
      end
      A_STATUS: begin
        mask = ~ST_FIELDS | ST_CLEAR_BUSY;
        if (init_done_seen) begin
          value |= ST_INIT_DONE;
          mask |= ST_INIT_DONE;
        end else if (init_surely_busy()) begin
          mask |= ST_INIT_DONE;
        end
        if (seq_idle_known)
          mask |= ST_SEQ;
        if (sweep_done_known) begin
          mask |= ST_SWEEP_DONE;
          if (sweep_done_value)
            value |= ST_SWEEP_DONE;
        end
        if (mismatch_known)
          mask |= ST_MISMATCH;
        if (cmd_error_known) begin
          mask |= ST_CMD_ERROR;
          if (cmd_error_value)
            value |= ST_CMD_ERROR;
        end
      end
      A_SEG_LEN: value = sh_seg_len;
      A_SEG_COUNT: value = sh_seg_count;
      A_SEG_INDEX: mask = seq_ever_armed ? 32'hffff_fe00 : 32'hffff_ffff;
      A_NEGATE: value = sh_negate;
      default: ;
    endcase
  endtask

  task automatic checked_read(input logic [11:0] addr, input string what);
    logic [31:0] got;
    logic [31:0] value;
    logic [31:0] mask;
    bit sign18;
    read_reg(addr, got);
    predict(addr, value, mask, sign18);
    if ((got & mask) !== (value & mask))
      error($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, got, value, mask));
    if (sign18 && got[31:18] !== {14{got[17]}})
      error($sformatf("%s: live tap %03h reads %08h, not sign-extended from bit 17", what, addr, got));
    if (addr == A_STATUS && got[0])
      init_done_seen = 1'b1;
  endtask

  // Plain register writes, with the stored value tracked.
  task automatic plain_write(input logic [11:0] addr, input logic [31:0] data);
    int band;
    logic [7:0] r;
    write_reg(addr, data);
    band = int'(addr[9:8]);
    r = addr[7:0];
    if (addr == A_SEG_LEN)
      sh_seg_len = stored_seg_len(data);
    else if (addr == A_SEG_COUNT)
      sh_seg_count = stored_seg_count(data);
    else if (addr == A_NEGATE)
      sh_negate = data & 32'hf;
    else if (addr >= 12'h400 && addr < 12'h800) begin
      if (r == R_LMS) begin
        sh_lms[band] = data & 32'h1f01;
        if (data[0])
          taps_zero = 1'b0;
      end else if (r == R_DELAY) begin
        sh_delay[band] = stored_delay(data);
      end else if (r == R_TAP_INDEX) begin
        sh_tap_index[band] = data & 32'h1ff;
      end else if (r >= R_TAP_WORD && r < R_TAP_WORD + 8'd4) begin
        sh_tap_word[band][32 * (r - R_TAP_WORD) +: 32] = data;
      end
    end
  endtask

  // CASE FILES

  typedef struct {
    int line;
    int phase;                          // -1 pre, -2 post, else the stream cycle
    byte op;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int deadline;
  } op_t;

  localparam int PH_PRE = -1;
  localparam int PH_POST = -2;

  logic [3:0] stim_valid [$];
  logic [127:0] stim_data [$];
  op_t ops [$];
  int meta_cycles = -1;
  int meta_samples [4] = '{default: -1};

  function automatic string trim(input string s);
    int first;
    int last;
    first = 0;
    last = s.len() - 1;
    while (first <= last && (s[first] == " " || s[first] == "\t" || s[first] == "\n" || s[first] == "\r"))
      first++;
    while (last >= first && (s[last] == " " || s[last] == "\t" || s[last] == "\n" || s[last] == "\r"))
      last--;
    return first > last ? "" : s.substr(first, last);
  endfunction

  function automatic bit is_hex(input string s);
    if (s.len() == 0)
      return 1'b0;
    for (int i = 0; i < s.len(); i++)
      if (!((s[i] >= "0" && s[i] <= "9") || (s[i] >= "a" && s[i] <= "f") || (s[i] >= "A" && s[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_decimal(input string s);
    if (s.len() == 0)
      return 1'b0;
    for (int i = 0; i < s.len(); i++)
      if (s[i] < "0" || s[i] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void split(input string s, ref string fields [$]);
    string word;
    fields.delete();
    word = "";
    for (int i = 0; i < s.len(); i++) begin
      if (s[i] == " " || s[i] == "\t") begin
        if (word.len() > 0)
          fields.push_back(word);
        word = "";
      end else begin
        word = {word, s.substr(i, i)};
      end
    end
    if (word.len() > 0)
      fields.push_back(word);
  endfunction

  // Comment lines in the generated files start with # or //.
  function automatic bit skip_line(input string s);
    return s.len() == 0 || s[0] == "#" || (s.len() > 1 && s.substr(0, 1) == "//");
  endfunction

  task automatic load_stim(input string path);
    int fd;
    string line;
    int number;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      line = trim(line);
      if (skip_line(line))
        continue;
      if (line.len() != 33 || !is_hex(line)) begin
        error($sformatf("%s line %0d: expected 33 hex digits, read '%s'", path, number, line));
        break;
      end
      begin
        string digit;
        logic [127:0] data;
        digit = line.substr(0, 0);
        for (int i = 0; i < 4; i++) begin
          string chunk;
          chunk = line.substr(1 + 8 * i, 8 + 8 * i);
          data[127 - 32 * i -: 32] = chunk.atohex();
        end
        stim_valid.push_back(4'(digit.atohex()));
        stim_data.push_back(data);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_expect(input string path, input int band);
    int fd;
    string line;
    int number;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      line = trim(line);
      if (skip_line(line))
        continue;
      if (line.len() != 8 || !is_hex(line)) begin
        error($sformatf("%s line %0d: expected 8 hex digits, read '%s'", path, number, line));
        break;
      end
      expect_q[band].push_back(line.atohex());
    end
    $fclose(fd);
  endtask

  task automatic load_ops(input string path);
    int fd;
    string line;
    string fields [$];
    int number;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      op_t op;
      bit ok;
      number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      split(line, fields);
      ok = fields.size() == 6;
      if (ok) begin
        op.line = number;
        op.op = fields[1][0];
        ok = fields[1].len() == 1 && (op.op == "W" || op.op == "R" || op.op == "P");
        ok &= is_hex(fields[2]) && is_hex(fields[3]) && is_hex(fields[4]);
        op.addr = 12'(fields[2].atohex());
        op.data = fields[3].atohex();
        op.mask = fields[4].atohex();
        if (fields[0] == "pre" || fields[0] == "post") begin
          op.phase = fields[0] == "pre" ? PH_PRE : PH_POST;
          ok &= fields[5] == "-";
          op.deadline = -1;
        end else begin
          string cycle;
          cycle = fields[0].substr(1, fields[0].len() - 1);
          ok &= fields[0][0] == "@" && is_decimal(cycle) && is_decimal(fields[5]);
          op.phase = cycle.atoi();
          op.deadline = fields[5].atoi();
        end
      end
      if (!ok) begin
        error($sformatf("%s line %0d: cannot read '%s'", path, number, line));
        continue;
      end
      ops.push_back(op);
    end
    $fclose(fd);
  endtask

  task automatic load_meta(input string path);
    int fd;
    string line;
    string fields [$];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (skip_line(line))
        continue;
      split(line, fields);
      if (fields.size() < 2)
        continue;
      if (fields[0] == "cycles" && is_decimal(fields[1]))
        meta_cycles = fields[1].atoi();
      for (int k = 0; k < 4; k++)
        if (fields[0] == $sformatf("samples_%0d", k) && is_decimal(fields[1]))
          meta_samples[k] = fields[1].atoi();
      if (fields[0] == "purpose")
        $display("case %s: %s", case_name, line.substr(8, line.len() - 1));
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {cases_dir, "/", name, "/"};
    stim_valid.delete();
    stim_data.delete();
    ops.delete();
    for (int k = 0; k < 4; k++)
      expect_q[k].delete();
    load_meta({dir, "meta.txt"});
    load_stim({dir, "stim.hex"});
    load_ops({dir, "ops.txt"});
    for (int k = 0; k < 4; k++)
      load_expect({dir, $sformatf("expect_band%0d.hex", k)}, k);
    if (meta_cycles != stim_valid.size())
      error($sformatf("case %s: meta.txt gives %0d cycles, stim.hex has %0d", name, meta_cycles, stim_valid.size()));
    for (int k = 0; k < 4; k++)
      if (meta_samples[k] != expect_q[k].size())
        error($sformatf("case %s: meta.txt gives %0d samples for band %0d, the expected file has %0d",
                        name, meta_samples[k], k, expect_q[k].size()));
  endtask

  // CASE PLAYBACK

  op_t stream_ops [$];
  int stream_ops_open = 0;

  task automatic perform_op(input op_t op);
    logic [31:0] got;
    int n;
    if (op.op == "W") begin
      write_reg(op.addr, op.data);
      return;
    end
    n = 0;
    do begin
      read_reg(op.addr, got);
      n++;
    end while (op.op == "P" && (got & op.mask) !== (op.data & op.mask) && n < 4096);
    if ((got & op.mask) !== (op.data & op.mask))
      error($sformatf("ops.txt line %0d: %0d reads of %03h, last %08h, expected %08h under mask %08h",
                      op.line, n, op.addr, got, op.data, op.mask));
  endtask

  // Transfers placed in the stream run in order on their own thread.
  initial
    forever begin
      op_t op;
      @(reg_tick);
      if (stream_ops.size() == 0)
        continue;
      op = stream_ops.pop_front();
      perform_op(op);
      if (stream_now >= op.deadline)
        error($sformatf("ops.txt line %0d: started at stream cycle %0d, done at %0d, deadline %0d",
                        op.line, op.phase, stream_now, op.deadline));
      stream_ops_open--;
    end

  task automatic play_case(input string name, input bit measure);
    int cycles;
    load_case(name);
    cycles = stim_valid.size();
    watchdog_ns = $realtime + (cycles + 40000) * clk_period + 400000.0;
    traffic = T_IDLE;
    foreach (ops[i])
      if (ops[i].phase == PH_PRE)
        perform_op(ops[i]);
    wait_clk(16);
    @(clk_tick);
    traffic = T_CASE;
    window_open = measure;
    for (int c = 0; c < cycles + 64; c++) begin
      if (c > 0)
        @(clk_tick);
      if (c < cycles) begin
        chn_valid = stim_valid[c];
        chn_data = stim_data[c];
        drive_kind = K_CASE;
        drive_cycle = c;
      end else begin
        chn_valid = 4'd0;
        chn_data = {$urandom, $urandom, $urandom, $urandom};
        drive_kind = K_FREE;
        drive_cycle = -1;
      end
      stream_now = c;
      foreach (ops[i])
        if (ops[i].phase == c) begin
          stream_ops_open++;
          stream_ops.push_back(ops[i]);
        end
    end
    while (stream_ops_open > 0) begin
      @(clk_tick);
      stream_now++;
    end
    stream_now = -1;
    traffic = T_IDLE;
    window_open = 1'b0;
    foreach (ops[i])
      if (ops[i].phase == PH_POST)
        perform_op(ops[i]);
    wait_clk(LATENCY + 4);
    for (int k = 0; k < 4; k++) begin
      $display("case %s band %0d: %0d samples checked, %0d expected", name, k, case_samples[k], meta_samples[k]);
      if (expect_q[k].size() > 0)
        error($sformatf("band %0d: %0d expected samples never left det_data, next %08h",
                        k, expect_q[k].size(), expect_q[k][0]));
    end
    if (case_bad > 0)
      $display("case %s: %0d samples differ from the model", name, case_bad);
  endtask

  task automatic report_throughput();
    real span_ns;
    real mbps;
    if (window_first < 0.0) begin
      error("no valid samples left det_data, so no throughput");
      return;
    end
    span_ns = window_last - window_first + clk_period;
    mbps = window_bits * 1000.0 / span_ns;
    $display("throughput window %0.1f ns to %0.1f ns, %0d bits", window_first, window_last + clk_period, window_bits);
    $display("FIGURE throughput_mbps %0.1f", mbps);
  endtask

  // RESET RUNS: CHECKS AFTER A RESET

  task automatic expect_status(input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] full_want;
    logic [31:0] full_mask;
    full_want = want;
    full_mask = mask | ~ST_FIELDS;
    if (sweep_done_known && !(mask & ST_SWEEP_DONE)) begin
      full_mask |= ST_SWEEP_DONE;
      if (sweep_done_value)
        full_want |= ST_SWEEP_DONE;
    end
    expect_reg(A_STATUS, full_want, full_mask, what);
  endtask

  task automatic clear_cmd_error();
    write_reg(A_STATUS, ST_CMD_ERROR);
    cmd_error_known = 1'b1;
    cmd_error_value = 1'b0;
  endtask

  // Commands refused while the init pass runs. The pass takes 512 clk cycles,
  // a transfer about ten reg_clk cycles, so each check confirms from the
  // clock that the pass is still surely running.
  function automatic bit init_surely_busy();
    return $realtime < clk_release_ns + 440.0 * clk_period;
  endfunction

  task automatic refused_in_init(input logic [11:0] addr, input logic [31:0] data, input string what);
    write_reg(addr, data);
    if (!init_surely_busy()) begin
      note($sformatf("%s: the init pass may have ended, refusal not judged", what));
      cmd_error_known = 1'b0;
      if (addr == A_CTRL) begin
        run_known = 1'b0;
        seq_idle_known = 1'b0;
        sweep_done_known = 1'b0;
        seq_ever_armed = 1'b1;
      end
      return;
    end
    expect_status(ST_CMD_ERROR, ST_CMD_ERROR | ST_INIT_DONE | ST_SEQ | ST_CLEAR_BUSY, what);
    clear_cmd_error();
  endtask

  task automatic init_checks(input int band);
    refused_in_init(A_CTRL, 32'h1, "RUN before the init pass ends");
    checked_read(A_CTRL, "RUN refused before the init pass ends");
    refused_in_init(band_addr(band, R_TAP_CMD), 32'h2, "tap write before the init pass ends");
    for (int i = 0; i < 4; i++)
      plain_write(band_addr(band, R_TAP_WORD + 8'(i)), $urandom);
    write_reg(band_addr(band, R_TAP_CMD), 32'h1);
    sh_tap_word[band] = 128'd0;
    for (int i = 0; i < 4; i++)
      checked_read(band_addr(band, R_TAP_WORD + 8'(i)), "tap read during the init pass returns zero");
    expect_reg(12'h800 + 12'($urandom_range(2047)), 32'd0, 32'hffff_ffff, "accumulator after the init pass");
    poll_reg(A_STATUS, ST_INIT_DONE, ST_INIT_DONE, 4096, "init pass");
    init_done_seen = 1'b1;
  endtask

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
  } probe_t;

  probe_t stored_probe [12] = '{
    '{A_SEG_LEN, 32'd0}, '{A_SEG_LEN, 32'd63}, '{A_SEG_LEN, 32'd64}, '{A_SEG_LEN, 32'd65535},
    '{A_SEG_COUNT, 32'd0}, '{A_SEG_COUNT, 32'd513}, '{A_SEG_COUNT, 32'd1023}, '{A_SEG_COUNT, 32'd512},
    '{A_SEG_COUNT, 32'd2}, '{A_NEGATE, 32'hf}, '{A_NEGATE, 32'h0}, '{A_SEG_LEN, 32'd256}
  };

  // Top addresses below 0x100 are taken as they are, the rest as band offsets.
  logic [11:0] empty_probe [7] = '{12'h006, 12'h0ff, 12'h108, 12'h10f, 12'h116, 12'h117, 12'h1ff};

  // Tap bank round trip, sequencer arm and disarm, accumulator clear, the
  // mismatch bit and the stored forms of the plain registers. Needs an idle
  // sequencer and a finished init pass.
  task automatic idle_checks(input int band);
    logic [127:0] word;
    logic [8:0] entry;
    logic [8:0] other;
    int saved;

    // tap bank
    entry = 9'($urandom);
    other = entry ^ 9'h155;
    word = {$urandom, $urandom, $urandom, $urandom};
    plain_write(band_addr(band, R_TAP_INDEX), {23'd0, entry});
    for (int i = 0; i < 4; i++)
      plain_write(band_addr(band, R_TAP_WORD + 8'(i)), word[32 * i +: 32]);
    write_reg(band_addr(band, R_TAP_CMD), 32'h2);
    checked_read(A_STATUS, "tap write while idle is accepted");
    plain_write(band_addr(band, R_TAP_INDEX), {23'd0, other});
    write_reg(band_addr(band, R_TAP_CMD), 32'h1);
    sh_tap_word[band] = 128'd0;
    for (int i = 0; i < 4; i++)
      checked_read(band_addr(band, R_TAP_WORD + 8'(i)), "tap entry never written reads zero");
    plain_write(band_addr(band, R_TAP_INDEX), {23'd0, entry});
    write_reg(band_addr(band, R_TAP_CMD), 32'h1);
    sh_tap_word[band] = word;
    for (int i = 0; i < 4; i++)
      checked_read(band_addr(band, R_TAP_WORD + 8'(i)), "tap entry read back");
    checked_read(band_addr(band, R_TAP_CMD), "TAP_CMD reads zero");
    plain_write(band_addr(band, R_TAP_WORD + 8'd1), ~word[63:32]);
    write_reg(band_addr(band, R_TAP_CMD), 32'h3);
    write_reg(band_addr(band, R_TAP_CMD), 32'h0);
    checked_read(band_addr(band, R_TAP_WORD + 8'd1), "TAP_CMD of 0 or 3 reads nothing");
    checked_read(A_STATUS, "TAP_CMD of 0 or 3 is no error");
    write_reg(band_addr(band, R_TAP_CMD), 32'h1);
    sh_tap_word[band] = word;
    checked_read(band_addr(band, R_TAP_WORD + 8'd1), "TAP_CMD of 0 or 3 writes nothing");

    // armed sequencer with no traffic, so no boundary can fall
    saved = traffic;
    traffic = T_IDLE;
    wait_clk(LATENCY + 2);
    write_reg(A_CTRL, 32'h1);
    seq_ever_armed = 1'b1;
    run_value = 1'b1;
    expect_status(ST_SEQ, ST_SEQ | ST_CMD_ERROR, "RUN while idle arms the sequencer");
    checked_read(A_CTRL, "RUN reads the accepted start");
    expect_reg(A_SEG_INDEX, 32'd0, 32'hffff_ffff, "SEG_INDEX while armed");
    write_reg(A_CTRL, 32'h1);
    expect_status(ST_SEQ, ST_SEQ | ST_CMD_ERROR, "RUN while armed has no effect");
    plain_write(band_addr(band, R_TAP_WORD), ~word[31:0]);
    write_reg(band_addr(band, R_TAP_CMD), 32'h1);
    sh_tap_word[band] = word;
    checked_read(band_addr(band, R_TAP_WORD), "tap read while armed is performed");
    write_reg(band_addr(band, R_TAP_CMD), 32'h2);
    expect_status(ST_SEQ | ST_CMD_ERROR, ST_SEQ | ST_CMD_ERROR, "tap write while armed is refused");
    clear_cmd_error();
    write_reg(A_CTRL, 32'h3);
    expect_status(ST_SEQ | ST_CMD_ERROR, ST_SEQ | ST_CMD_ERROR | ST_CLEAR_BUSY,
                  "RUN again is no error, clear while armed is refused");
    clear_cmd_error();
    checked_read(A_CTRL, "RUN after a refused clear");
    write_reg(A_CTRL, 32'h0);
    run_value = 1'b0;
    expect_status(32'd0, ST_SEQ | ST_CMD_ERROR, "RUN cleared while armed idles at once");
    checked_read(A_CTRL, "RUN reads the accepted stop");
    traffic = saved;

    // accumulator clear
    write_reg(A_CTRL, 32'h2);
    expect_status(ST_CLEAR_BUSY, ST_CLEAR_BUSY | ST_CMD_ERROR | ST_SEQ, "clear while idle is accepted");
    write_reg(A_CTRL, 32'h1);
    expect_status(ST_CLEAR_BUSY | ST_CMD_ERROR, ST_CLEAR_BUSY | ST_CMD_ERROR | ST_SEQ,
                  "RUN during the clear is refused");
    clear_cmd_error();
    checked_read(A_CTRL, "RUN refused during the clear reads the last accepted value");
    expect_reg(12'h800 + 12'($urandom_range(2047)), 32'd0, 32'hffff_ffff, "accumulator read waits for the clear");
    expect_status(32'd0, ST_CLEAR_BUSY | ST_SEQ | ST_CMD_ERROR, "clear finished");
    accum_zero = 1'b1;

    // mismatch
    saved = unequal_per_mille;
    unequal_per_mille = 0;
    wait_clk(LATENCY + 2);
    write_reg(A_STATUS, ST_MISMATCH);
    expect_status(32'd0, ST_MISMATCH, "MISMATCH cleared");
    @(clk_tick);
    inject_unequal = 1;
    wait_clk(4);
    expect_status(ST_MISMATCH, ST_MISMATCH, "one cycle of unequal chn_valid sets MISMATCH");
    wait_clk(4);
    expect_status(ST_MISMATCH, ST_MISMATCH, "MISMATCH is sticky");
    write_reg(A_STATUS, ST_MISMATCH);
    expect_status(32'd0, ST_MISMATCH, "MISMATCH cleared again");
    mismatch_known = 1'b1;
    unequal_per_mille = saved;

    // stored forms and empty addresses
    foreach (stored_probe[i]) begin
      plain_write(stored_probe[i].addr, stored_probe[i].data);
      checked_read(stored_probe[i].addr, "stored form");
    end
    plain_write(band_addr(band, R_DELAY), 32'd1025);
    checked_read(band_addr(band, R_DELAY), "DELAY above 1024");
    plain_write(band_addr(band, R_DELAY), 32'd0);
    checked_read(band_addr(band, R_DELAY), "DELAY of 0");
    plain_write(band_addr(band, R_LMS), 32'h0000_1f00);
    checked_read(band_addr(band, R_LMS), "LMS fields");
    foreach (empty_probe[i]) begin
      logic [11:0] addr;
      addr = empty_probe[i] < 12'h100 ? empty_probe[i] : band_addr(band, empty_probe[i][7:0]);
      write_reg(addr, $urandom);
      checked_read(addr, "unlisted address");
    end
    write_reg(A_SEG_INDEX, 32'h1ff);
    checked_read(A_SEG_INDEX, "SEG_INDEX is read-only");
    for (int t = 0; t < 2 * NUM_TAPS; t++) begin
      write_reg(band_addr(band, R_TAP_LIVE + 8'(t)), $urandom);
      checked_read(band_addr(band, R_TAP_LIVE + 8'(t)), "live taps are zero and read-only");
    end
    write_reg(12'h800 + 12'($urandom_range(2047)), $urandom);
    checked_read(12'h800 + 12'($urandom_range(2047)), "accumulators are read-only");
  endtask

  // RESET RUNS: RANDOM TRANSFERS

  task automatic random_transfer();
    int band;
    int pick;
    logic [11:0] addr;
    band = $urandom_range(3);
    pick = $urandom_range(99);
    if (pick < 30) begin
      case ($urandom_range(5))
        0: addr = A_SEG_LEN;
        1: addr = A_SEG_COUNT;
        2: addr = A_NEGATE;
        3: addr = band_addr(band, R_DELAY);
        4: addr = band_addr(band, R_TAP_INDEX);
        default: addr = band_addr(band, R_TAP_WORD + 8'($urandom_range(3)));
      endcase
      plain_write(addr, addr >= band_addr(band, R_TAP_WORD) ? $urandom : ($urandom & 32'hffff));
    end else if (pick < 40) begin
      plain_write(band_addr(band, R_LMS), {19'd0, 5'($urandom_range(6, 20)), 7'd0, 1'($urandom)});
    end else if (pick < 47) begin
      run_value = 1'($urandom_range(1));
      write_reg(A_CTRL, {31'd0, run_value});
      seq_idle_known = 1'b0;
      sweep_done_known = 1'b0;
      seq_ever_armed = 1'b1;
      cmd_error_known = 1'b0;
      taps_zero = 1'b0;
      accum_zero = 1'b0;
      for (int k = 0; k < 4; k++)
        sh_tap_word_known[k] = 1'b0;
    end else if (pick < 52) begin
      write_reg(band_addr(band, R_TAP_CMD), 32'($urandom_range(1, 2)));
      sh_tap_word_known[band] = 1'b0;
      cmd_error_known = 1'b0;
    end else if (pick < 56) begin
      write_reg(A_STATUS, ST_CMD_ERROR);
      cmd_error_known = 1'b1;
      cmd_error_value = 1'b0;
    end else begin
      case ($urandom_range(6))
        0: addr = A_STATUS;
        1: addr = A_SEG_INDEX;
        2: addr = 12'h800 + 12'($urandom_range(2047));
        3: addr = band_addr(band, R_TAP_LIVE + 8'($urandom_range(2 * NUM_TAPS - 1)));
        4: addr = 12'($urandom_range(12'h006, 12'h3ff));
        5: addr = A_CTRL;
        default: addr = band_addr(band, 8'($urandom_range(7)));
      endcase
      checked_read(addr, "random read");
    end
  endtask

  // RESET RUNS: RESETS WHILE ADAPTING

  // Every band adapts with a large step and the sequencer runs short
  // segments, so that a reset meets LMS updates, boundary accesses and
  // accumulator updates in flight.
  task automatic activate();
    poll_reg(A_STATUS, ST_INIT_DONE, ST_INIT_DONE, 4096, "init pass before adapting");
    init_done_seen = 1'b1;
    write_reg(A_STATUS, ST_MISMATCH | ST_CMD_ERROR);
    cmd_error_known = 1'b1;
    cmd_error_value = 1'b0;
    mismatch_known = unequal_per_mille == 0;
    plain_write(A_NEGATE, 32'($urandom_range(15)));
    plain_write(A_SEG_LEN, 32'($urandom_range(64, 160)));
    plain_write(A_SEG_COUNT, 32'($urandom_range(1, 3)));
    for (int k = 0; k < 4; k++)
      plain_write(band_addr(k, R_LMS), {19'd0, 5'($urandom_range(1, 4)), 7'd0, 1'b1});
    write_reg(A_CTRL, 32'h1);
    run_value = 1'b1;
    seq_idle_known = 1'b0;
    sweep_done_known = 1'b0;
    seq_ever_armed = 1'b1;
    taps_zero = 1'b0;
    accum_zero = 1'b0;
    for (int k = 0; k < 4; k++)
      sh_tap_word_known[k] = 1'b0;
  endtask

  // After rst_n the live taps, the tap bank and the accumulators are zero
  // again, whatever was in flight.
  task automatic cleared_by_reset(input int band, input string what);
    checked_read(A_STATUS, what);
    for (int t = 0; t < 2 * NUM_TAPS; t++)
      checked_read(band_addr(band, R_TAP_LIVE + 8'(t)), {what, ", live taps"});
    plain_write(band_addr(band, R_TAP_INDEX), 32'($urandom_range(3)));
    write_reg(band_addr(band, R_TAP_CMD), 32'h1);
    for (int i = 0; i < 4; i++)
      checked_read(band_addr(band, R_TAP_WORD + 8'(i)), {what, ", tap bank"});
    checked_read(12'h800 + 12'($urandom_range(15)), {what, ", accumulators"});
  endtask

  int taps_moving = 0;

  task automatic resets_while_adapting(input int kind, input int count);
    for (int n = 0; n < count; n++) begin
      string what;
      what = $sformatf("%s while adapting, %0d", kind_name(kind), n);
      activate();
      wait_clk($urandom_range(100, 400));
      begin
        logic [31:0] tap;
        read_reg(band_addr($urandom_range(3), R_TAP_LIVE + 8'($urandom_range(2 * NUM_TAPS - 1))), tap);
        if (tap != 32'd0)
          taps_moving++;
      end
      if (kind == RK_REG)
        @(reg_tick);
      else
        @(clk_tick);
      reset_pulse(kind);
      if (kind == RK_REG) begin
        checked_read(A_STATUS, what);
        continue;
      end
      shadow_reset();
      mismatch_known = unequal_per_mille == 0;
      cleared_by_reset($urandom_range(3), what);
    end
    $display("%s while adapting: a live tap read before the reset was nonzero %0d times of %0d",
             kind_name(kind), taps_moving, count);
  endtask

  // RESET RUNS: A RESET IN EACH CYCLE OF A TRANSFER

  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset_value;
    logic [31:0] old_value;
    logic [31:0] value;
  } victim_t;

  function automatic victim_t choose_victim(input int index);
    victim_t v;
    int band;
    band = index % 4;
    case (index % 4)
      0: begin
        v.addr = A_SEG_LEN;
        v.reset_value = SEG_LEN_RESET;
        v.old_value = sh_seg_len;
        do v.value = 32'($urandom_range(64, 65535)); while (v.value == v.old_value || v.value == v.reset_value);
      end
      1: begin
        v.addr = band_addr(band, R_DELAY);
        v.reset_value = DELAY_RESET;
        v.old_value = sh_delay[band];
        do v.value = 32'($urandom_range(2, 1024)); while (v.value == v.old_value);
      end
      2: begin
        v.addr = A_NEGATE;
        v.reset_value = 32'd0;
        v.old_value = sh_negate;
        do v.value = 32'($urandom_range(1, 15)); while (v.value == v.old_value);
      end
      default: begin
        v.addr = band_addr(band, R_LMS);
        v.reset_value = LMS_RESET;
        v.old_value = sh_lms[band];
        do v.value = {19'd0, 5'($urandom_range(31)), 8'd0}; while (v.value == v.old_value || v.value == v.reset_value);
      end
    endcase
    return v;
  endfunction

  task automatic set_shadow(input logic [11:0] addr, input logic [31:0] value);
    int band;
    band = int'(addr[9:8]);
    if (addr == A_SEG_LEN)
      sh_seg_len = value;
    else if (addr == A_NEGATE)
      sh_negate = value;
    else if (addr[7:0] == R_DELAY)
      sh_delay[band] = value;
    else
      sh_lms[band] = value;
  endtask

  function automatic string kind_name(input int kind);
    if (kind == RK_CLK)
      return "rst_n";
    if (kind == RK_REG)
      return "reg_rst_n";
    return "both resets";
  endfunction

  // Returns 0 once the transfer ended before the given cycle.
  task automatic reset_in_transfer(input int kind, input int cycle, input int index, output bit reached);
    victim_t v;
    bit acked_before;
    bit first_done;
    logic [31:0] first_value;
    logic [31:0] got;
    int status;
    int my_serial;

    v = choose_victim(index);
    reached = 1'b0;
    acked_before = 1'b0;
    first_done = 1'b0;
    my_serial = xfer_serial + 1;
    fork
      begin
        logic [31:0] unused;
        xfer(1'b1, v.addr, v.value, unused, status);
      end
      begin
        bit seen_ack;
        bit fallen;
        int n;
        wait (xfer_serial == my_serial);
        seen_ack = 1'b0;
        fallen = 1'b0;
        n = 0;
        while (n < cycle && !fallen) begin
          if (kind == RK_REG)
            @(reg_tick);
          else
            @(clk_tick);
          n++;
          if (reg_ack)
            seen_ack = 1'b1;
          else if (seen_ack && (n < cycle || kind != RK_REG))
            fallen = 1'b1;
        end
        if (!fallen) begin
          reached = 1'b1;
          acked_before = seen_ack || reg_ack;
          reset_pulse(kind);
          @(reg_tick);
          if (!port_busy) begin
            xfer(1'b0, v.addr, 32'd0, first_value, status, 1'b1);
            first_done = 1'b1;
          end
        end
      end
    join

    // the write ended before the reset was due, so it was performed
    if (!reached) begin
      set_shadow(v.addr, v.value);
      return;
    end

    if (!first_done)
      read_reg(v.addr, first_value);
    if (kind != RK_REG)
      shadow_reset();
    got = first_value;
    if (kind == RK_CLK && acked_before && got !== v.reset_value)
      error($sformatf("rst_n in cycle %0d after an acknowledged write of %08h to %03h: read %08h, not the reset value %08h",
                      cycle, v.value, v.addr, got, v.reset_value));
    else if (kind == RK_CLK && got !== v.reset_value && got !== v.value)
      error($sformatf("rst_n in cycle %0d of a write of %08h to %03h: read %08h, neither the write nor the reset value %08h",
                      cycle, v.value, v.addr, got, v.reset_value));
    else if (kind == RK_REG && acked_before && got !== v.value)
      error($sformatf("reg_rst_n in cycle %0d after an acknowledged write of %08h to %03h: read %08h",
                      cycle, v.value, v.addr, got));
    else if (kind == RK_REG && got !== v.old_value && got !== v.value)
      error($sformatf("reg_rst_n in cycle %0d of a write of %08h to %03h: read %08h, neither the write nor the old %08h",
                      cycle, v.value, v.addr, got, v.old_value));
    else if (kind == RK_BOTH && got !== v.reset_value)
      error($sformatf("both resets in cycle %0d of a write of %08h to %03h: read %08h, not the reset value %08h",
                      cycle, v.value, v.addr, got, v.reset_value));
    set_shadow(v.addr, got);

    // later transfers are not disturbed by the abandoned one
    read_reg(v.addr, got);
    if (got !== first_value)
      error($sformatf("%s in cycle %0d: %03h read %08h, then %08h", kind_name(kind), cycle, v.addr, first_value, got));
    v = choose_victim(index + 1);
    plain_write(v.addr, v.value);
    checked_read(v.addr, $sformatf("write after %s in cycle %0d", kind_name(kind), cycle));
    if (kind != RK_REG) begin
      mismatch_known = unequal_per_mille == 0;
      checked_read(A_STATUS, $sformatf("status after %s in cycle %0d", kind_name(kind), cycle));
    end
  endtask

  task automatic reset_sweep(input int kind);
    bit reached;
    int cycle;
    cycle = 0;
    do begin
      reset_in_transfer(kind, cycle, cycle, reached);
      cycle++;
    end while (reached && cycle < 64);
    if (kind == RK_REG)
      $display("%s asserted in each of %0d reg_clk cycles of a transfer", kind_name(kind), cycle - 1);
    else
      $display("%s asserted in each of %0d clk cycles of a transfer", kind_name(kind), cycle - 1);
    if (cycle < 4)
      error($sformatf("transfer shorter than %0d reg_clk cycles, sweep not credible", cycle));
  endtask

  // RESET RUNS: LONG RESETS

  // A request raised while rst_n is held gets no acknowledge until the clk
  // side is out of reset, and is then performed once.
  task automatic request_during_clk_reset(input int kind);
    logic [31:0] value;
    logic [31:0] unused;
    int status;
    value = 32'($urandom_range(64, 65535));
    @(reg_tick);
    fork
      begin
        if (kind == RK_BOTH) begin
          both_reset_pulse(60, 4);
        end else begin
          @(clk_tick);
          clk_reset_pulse(60);
        end
      end
      begin
        if (kind == RK_BOTH) begin
          wait (reg_rst_n == 1'b0);
          wait (reg_rst_n == 1'b1);
          @(reg_tick);
          xfer(1'b1, A_SEG_LEN, value, unused, status, 1'b1);
        end else begin
          wait_reg(2);
          xfer(1'b1, A_SEG_LEN, value, unused, status, 1'b1);
        end
      end
    join
    shadow_reset();
    sh_seg_len = value;
    checked_read(A_SEG_LEN, "write requested while rst_n was asserted");
  endtask

  // A request raised and dropped while reg_rst_n is held is not taken.
  task automatic request_during_reg_reset();
    logic [31:0] value;
    do value = 32'($urandom_range(64, 65535)); while (value == sh_seg_len);
    @(reg_tick);
    fork
      reg_reset_pulse(6);
      begin
        @(reg_tick);
        reg_we = 1'b1;
        reg_addr = A_SEG_LEN;
        reg_wdata = value;
        reg_req = 1'b1;
        wait_reg(2);
        reg_req = 1'b0;
      end
    join
    checked_read(A_SEG_LEN, "request raised and dropped during reg_rst_n is not taken");
  endtask

  // RESET RUNS: FIRST REQUEST AFTER reg_rst_n

  // Time from a reg_tick to the next reg_clk rising edge, taken after the
  // last clk rising edge and modulo the clk period.
  function automatic real next_edge_phase();
    real offset;
    offset = $realtime + REG_HALF_NS - clk_rise_ns;
    return offset - clk_period * $floor(offset / clk_period);
  endfunction

  // reg_rst_n is released through a two-flop synchronizer, so the port takes
  // no request before the third reg_clk rising edge after the release. A read
  // raised in the first cycle after the release must then come back at least
  // two cycles later than the same read on a running port. The reference read
  // is taken at an edge exactly 100 reg_clk cycles (401 clk cycles) earlier,
  // where clk has the same phase, and that phase is kept away from the clk
  // edges, so that both reads cross in the same number of clk cycles.
  localparam int FIRST_GAP_TICKS = 100;

  task automatic first_request_after_reg_reset();
    logic [31:0] got;
    int status;
    longint reference_tick;
    longint release_tick;
    real reference_phase;
    real first_phase;
    int reference_ticks;
    int first_ticks;

    wait (!port_busy);
    wait_reg(8);
    do
      @(reg_tick);
    while (next_edge_phase() < 3.0 || next_edge_phase() > 6.0);
    reference_phase = next_edge_phase();
    xfer(1'b0, A_SEG_LEN, 32'd0, got, status, 1'b1);
    reference_tick = xfer_req_tick;
    reference_ticks = int'(ack_rose_tick - reference_tick);
    if (got !== sh_seg_len)
      error($sformatf("reference read of SEG_LEN gave %08h, expected %08h", got, sh_seg_len));

    // release at reference_tick + 98, so that the third edge after it is
    // 100 cycles after the reference's edge
    release_tick = reference_tick + FIRST_GAP_TICKS - 2;
    while (reg_ticks < release_tick - 4)
      @(reg_tick);
    if (reg_ticks != release_tick - 4)
      error($sformatf("reference read took until reg_clk cycle %0d, reset due at %0d", reg_ticks, release_tick - 4));
    reg_reset_pulse(4);
    if (reg_ticks != release_tick)
      error($sformatf("reg_rst_n released at reg_clk cycle %0d, planned %0d", reg_ticks, release_tick));
    @(reg_tick);
    first_phase = next_edge_phase() + 0.1;
    xfer(1'b0, A_SEG_LEN, 32'd0, got, status, 1'b1);
    first_ticks = int'(ack_rose_tick - release_tick);
    if (got !== sh_seg_len)
      error($sformatf("read of SEG_LEN in the first cycle after reg_rst_n gave %08h, expected %08h", got, sh_seg_len));
    if (first_phase - reference_phase > 0.05 || reference_phase - first_phase > 0.05)
      error($sformatf("clk phase %0.3f ns at the first read's third edge, %0.3f ns at the reference's",
                      first_phase, reference_phase));
    if (first_ticks < reference_ticks + 2)
      error($sformatf("read raised in the first cycle after reg_rst_n acknowledged %0d reg_clk cycles after the release, a running port takes %0d, so the synchronizer released the port early",
                      first_ticks, reference_ticks));
    else
      $display("read after reg_rst_n acknowledged %0d reg_clk cycles after the release, %0d on a running port",
               first_ticks, reference_ticks);
  endtask

  // RESET RUNS: RESET IN SCAN MODE

  // scan_mode routes each reset pin past its synchronizer, so the samples
  // captured in the first two edges after the release are kept. The capture
  // history marks them as due, and the monitor checks them like any other.
  task automatic reset_in_scan_mode(input int kind);
    int saved;
    int counted;
    saved = valid_percent;
    valid_percent = 100;
    wait (!port_busy);
    @(clk_tick);
    scan_mode = 1'b1;
    wait_clk(4);
    counted = bypass_captures;
    reset_pulse(kind);
    shadow_reset();
    mismatch_known = unequal_per_mille == 0;
    @(reg_tick);
    checked_read(A_STATUS, "status after a reset in scan mode");
    checked_read(A_SEG_LEN, "SEG_LEN after a reset in scan mode");
    wait_clk(LATENCY + 4);
    scan_mode = 1'b0;
    valid_percent = saved;
    if (bypass_captures - counted < 2)
      error($sformatf("%s in scan mode: %0d samples captured within two edges of the release, the bypass is unchecked",
                      kind_name(kind), bypass_captures - counted));
    else
      $display("%s in scan mode: %0d samples captured within two edges of the release were checked",
               kind_name(kind), bypass_captures - counted);
  endtask

  // RESET RUNS

  task automatic run_reset(input int kind);
    int band;
    band = $urandom_range(3);
    watchdog_ns = 3000000.0;
    power_on_reset();
    shadow_reset();
    traffic = T_RANDOM;

    // first transfer in the cycle after release
    @(reg_tick);
    begin
      logic [31:0] got;
      int status;
      xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
      if (got !== 32'd0)
        error($sformatf("STATUS right after reset reads %08h, expected 0", got));
    end
    init_checks(band);
    idle_checks(band);

    // random start state
    unequal_per_mille = 3;
    mismatch_known = 1'b0;
    repeat (40)
      random_transfer();
    unequal_per_mille = 0;
    mismatch_known = 1'b0;

    if (kind == RK_REG) begin
      request_during_reg_reset();
    end else begin
      request_during_clk_reset(kind);
      refused_in_init(A_CTRL, 32'h2, "clear before the init pass ends");
      repeat (10)
        random_transfer();
    end

    resets_while_adapting(kind, 6);
    activate();
    reset_sweep(kind);
    if (kind != RK_REG)
      reset_in_scan_mode(kind);

    // last reset with the stream stopped, so that the case starts from reset
    traffic = T_IDLE;
    wait (!port_busy);
    wait_clk(LATENCY + 4);
    if (kind == RK_REG) begin
      first_request_after_reg_reset();
      @(clk_tick);
      clk_reset_pulse(4);
      wait_clk(8);
      @(reg_tick);
      reg_reset_pulse(4);
    end else if (kind == RK_CLK) begin
      @(clk_tick);
      clk_reset_pulse(4);
    end else begin
      @(reg_tick);
      both_reset_pulse(4, 4);
    end
    shadow_reset();
    @(reg_tick);
    begin
      logic [31:0] got;
      int status;
      xfer(1'b0, A_SEG_LEN, 32'd0, got, status, 1'b1);
      if (got !== SEG_LEN_RESET)
        error($sformatf("SEG_LEN after the last reset reads %08h", got));
    end
  endtask

  // STREAM RUNS: CLEAR AGAINST THE LAST BOUNDARY

  // ACC_CLEAR is written around the final boundary of a stopped sweep, at a
  // new launch offset in each sweep. The sequencer is armed with the stream
  // idle, so the first boundary falls on the first all-valid capture and the
  // bench knows every later one. A clear that executes while the sweep still
  // runs is refused; one that executes after it must also wipe the entry
  // that the final boundary stores. The specification does not fix the cycle
  // in which the sequencer turns idle, so either outcome is judged only with
  // two cycles to spare from the boundary.
  localparam int CLEAR_SEG_LEN = 200;

  task automatic clear_entries_zero(input string what);
    for (int entry = 0; entry < 2; entry++)
      for (int k = 0; k < 4; k++)
        expect_reg(12'h800 + 12'(4 * entry + k), 32'd0, 32'hffff_ffff, what);
  endtask

  task automatic clear_against_last_boundary();
    int accepted;
    int refused;
    int saved;
    accepted = 0;
    refused = 0;
    saved = valid_percent;
    valid_percent = 100;
    watchdog_ns = $realtime + 1000000.0;
    write_reg(A_STATUS, ST_MISMATCH | ST_CMD_ERROR);
    write_reg(A_SEG_LEN, 32'(CLEAR_SEG_LEN));
    write_reg(A_SEG_COUNT, 32'd2);

    for (int offset = -24; offset <= 12; offset += 4) begin
      longint final_edge;
      longint raised;
      longint acked;
      logic [31:0] status;
      string what;
      what = $sformatf("clear launched %0d cycles from the final boundary", offset);

      // arm, then start the stream
      traffic = T_IDLE;
      wait_clk(LATENCY + 2);
      write_reg(A_CTRL, 32'h1);
      wait_clk(12);
      traffic = T_RANDOM;
      do
        @(clk_tick);
      while (history[int'(clk_edges % 16)].valid != 4'hf);
      final_edge = clk_edges + 2 * CLEAR_SEG_LEN;

      // stop inside the second segment
      while (clk_edges < final_edge - CLEAR_SEG_LEN + 20)
        @(clk_tick);
      write_reg(A_CTRL, 32'h0);
      if (ack_rose_edge >= final_edge - 4)
        error($sformatf("%s: the stop was acknowledged %0d cycles before the boundary, too late to judge",
                        what, final_edge - ack_rose_edge));

      // clear near the final boundary
      while (clk_edges < final_edge + offset)
        @(clk_tick);
      write_reg(A_CTRL, 32'h2);
      raised = req_raised_edge;
      acked = ack_rose_edge;
      read_reg(A_STATUS, status);
      if (status & ST_CMD_ERROR) begin
        refused++;
        if (raised >= final_edge + 2)
          error($sformatf("%s: refused, although raised %0d cycles after the boundary", what, raised - final_edge));
        poll_reg(A_STATUS, 32'd0, ST_SEQ, 64, {what, ", sweep ended"});
        expect_reg(A_STATUS, ST_SWEEP_DONE, ST_SWEEP_DONE, {what, ", refused, so the final boundary ends the sweep"});
        for (int k = 0; k < 4; k++) begin
          logic [31:0] power;
          read_reg(12'h800 + 12'(4 + k), power);
          if (power == 32'd0)
            error($sformatf("%s: refused, and band %0d of the last segment's entry is zero", what, k));
        end
        write_reg(A_STATUS, ST_CMD_ERROR);
        write_reg(A_CTRL, 32'h2);
        expect_reg(A_STATUS, 32'd0, ST_SWEEP_DONE | ST_CMD_ERROR, {what, ", ACC_CLEAR accepted with SWEEP_DONE set"});
      end else begin
        accepted++;
        if (acked <= final_edge - 2)
          error($sformatf("%s: accepted, although acknowledged %0d cycles before the boundary", what, final_edge - acked));
      end
      poll_reg(A_STATUS, 32'd0, ST_CLEAR_BUSY | ST_RUNNING | ST_CMD_ERROR, 64, {what, ", clear finished"});
      expect_reg(A_STATUS, 32'd0, ST_SWEEP_DONE | ST_SEQ_BUSY, {what, ", the clear is ordered after the final update"});
      clear_entries_zero(what);
    end

    traffic = T_IDLE;
    valid_percent = saved;
    wait_clk(LATENCY + 4);
    $display("clear against the last boundary: %0d accepted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0)
      error("the clear launches did not straddle the final boundary");
  endtask

  // STREAM RUNS: TAP READS AGAINST A BOUNDARY

  // Each band holds a word of its own in entries 0 and 1 and does not adapt,
  // so its live taps are exactly the word loaded at the last boundary and
  // every store writes back the word that the segment loaded. Band by band,
  // a tap read of the entry being stored is raised at each offset of a window
  // around the boundary, and must return that entry's word whichever side of
  // the store it falls on. The live taps read after the boundary must be the
  // starting entry's word, also when the tap read finished just ahead of the
  // load. A request can only rise on a reg_clk edge, which slides by about
  // 2.5 clk cycles against a segment of 600, so a band goes on from boundary
  // to boundary until every offset has been raised once.
  localparam int SWAP_SEG_LEN = 600;
  localparam int SWAP_FIRST = -10;      // raised, in clk edges from the boundary's all-valid capture
  localparam int SWAP_LAST = 1;
  localparam int SWAP_TRIES = 3 * (SWAP_LAST - SWAP_FIRST + 1);
  localparam logic [127:0] SWAP_USED = {20'd0, {108{1'b1}}};

  function automatic logic [31:0] live_field(input logic [127:0] word, input int component);
    logic [17:0] field;
    field = word[18 * component +: 18];
    return {{14{field[17]}}, field};
  endfunction

  task automatic tap_reads_against_boundaries();
    logic [127:0] word [4][2];
    int saved;
    int boundary;
    longint first_edge;

    saved = valid_percent;
    valid_percent = 100;
    traffic = T_IDLE;
    watchdog_ns = $realtime + 200000.0 + 4.0 * SWAP_TRIES * SWAP_SEG_LEN * clk_period;
    wait_clk(LATENCY + 2);

    // own words in entries 0 and 1, adaptation off
    write_reg(A_STATUS, ST_CMD_ERROR);
    for (int k = 0; k < 4; k++) begin
      plain_write(band_addr(k, R_LMS), 32'h0000_0500);
      for (int entry = 0; entry < 2; entry++) begin
        do
          word[k][entry] = {$urandom, $urandom, $urandom, $urandom} & SWAP_USED;
        while (entry == 1 && (word[k][1][31:0] == word[k][0][31:0] || word[k][1][17:0] == word[k][0][17:0]));
        for (int i = 0; i < 4; i++)
          write_reg(band_addr(k, R_TAP_WORD + 8'(i)), word[k][entry][32 * i +: 32]);
        write_reg(band_addr(k, R_TAP_INDEX), 32'(entry));
        write_reg(band_addr(k, R_TAP_CMD), 32'h2);
      end
    end
    write_reg(A_SEG_LEN, 32'(SWAP_SEG_LEN));
    write_reg(A_SEG_COUNT, 32'd2);
    expect_status(32'd0, ST_CMD_ERROR | ST_RUNNING, "tap words written while idle");

    // arm, then start the stream
    write_reg(A_CTRL, 32'h1);
    wait_clk(12);
    traffic = T_RANDOM;
    do
      @(clk_tick);
    while (history[int'(clk_edges % 16)].valid != 4'hf);
    first_edge = clk_edges;

    boundary = 0;
    for (int band = 0; band < 4; band++) begin
      bit raised [SWAP_FIRST:SWAP_LAST];
      int target;
      int tries;
      foreach (raised[offset])
        raised[offset] = 1'b0;
      target = SWAP_FIRST;
      tries = 0;
      while (target <= SWAP_LAST && tries < SWAP_TRIES) begin
        longint boundary_edge;
        int stored;
        int started;
        int offset;
        string what;
        logic [31:0] got;

        boundary++;
        tries++;
        stored = (boundary - 1) % 2;
        started = boundary % 2;
        boundary_edge = first_edge + boundary * SWAP_SEG_LEN;
        write_reg(band_addr(band, R_TAP_INDEX), 32'(stored));
        if (clk_edges > boundary_edge + target)
          error($sformatf("band %0d: the try before ran into boundary %0d", band, boundary));
        while (clk_edges < boundary_edge + target)
          @(clk_tick);
        write_reg(band_addr(band, R_TAP_CMD), 32'h1);
        offset = int'(req_raised_edge - boundary_edge);
        if (offset >= SWAP_FIRST && offset <= SWAP_LAST)
          raised[offset] = 1'b1;
        while (target <= SWAP_LAST && raised[target])
          target++;

        what = $sformatf("band %0d, tap read of entry %0d raised %0d cycles from boundary %0d", band, stored,
                         offset, boundary);
        for (int i = 0; i < 4; i++) begin
          read_reg(band_addr(band, R_TAP_WORD + 8'(i)), got);
          if (got !== word[band][stored][32 * i +: 32])
            error($sformatf("%s: TAP_WORD %0d reads %08h, the entry holds %08h", what, i, got,
                            word[band][stored][32 * i +: 32]));
        end
        while (clk_edges < boundary_edge + 16)
          @(clk_tick);
        for (int component = 0; component < 2; component++) begin
          read_reg(band_addr(band, R_TAP_LIVE + 8'(component)), got);
          if (got !== live_field(word[band][started], component))
            error($sformatf("%s: live tap %0d reads %08h after the boundary, entry %0d holds %08h", what,
                            component, got, started, live_field(word[band][started], component)));
        end
      end
      if (target <= SWAP_LAST)
        error($sformatf("band %0d: no tap read raised %0d cycles from a boundary in %0d tries", band, target, tries));
    end

    write_reg(A_CTRL, 32'h0);
    poll_reg(A_STATUS, 32'd0, ST_RUNNING, 64, "sweep of tap reads ended");
    traffic = T_IDLE;
    valid_percent = saved;
    wait_clk(LATENCY + 4);
    $display("tap reads against a boundary: offsets %0d to %0d in every band over %0d boundaries",
             SWAP_FIRST, SWAP_LAST, boundary);
  endtask

  // STATUS RUNS: SWEEP_DONE AND SEQ_BUSY

  // Each sweep is armed with the stream idle and then fed a valid sample in
  // every cycle, so boundary 0 falls on the first all-valid capture and
  // boundary j exactly j segments later. A STATUS read is sampled after the
  // edge at which it was raised and before the edge at which its
  // acknowledge is seen, and is judged only where that span lies wholly
  // before or after the cycle in which a bit changes.
  localparam int BUSY_FALL = 14;        // cycles from a final boundary to SEQ_BUSY = 0
  localparam int DONE_RISE = 14;        // cycles from a storing boundary to SWEEP_DONE = 1

  longint sweep_first = 0;
  realtime sweep_first_ns = 0.0;
  int sweep_len = 64;

  function automatic longint boundary_at(input int j);
    return sweep_first + longint'(j) * longint'(sweep_len);
  endfunction

  function automatic int segment_now();
    return int'((clk_edges - sweep_first) / sweep_len);
  endfunction

  function automatic logic [11:0] accum_addr(input int entry, input int band);
    return 12'h800 + 12'(4 * entry + band);
  endfunction

  task automatic read_status(output logic [31:0] got, output longint raised, output longint acked);
    read_reg(A_STATUS, got);
    raised = req_raised_edge;
    acked = ack_rose_edge;
  endtask

  task automatic expect_entry(input int entry, input int band, input bit updated, output logic [31:0] got,
                              input string what);
    read_reg(accum_addr(entry, band), got);
    if (updated && got == 32'd0)
      error($sformatf("%s: ACCUM entry %0d band %0d reads 0, but a segment of that entry has ended", what, entry, band));
    if (!updated && got != 32'd0)
      error($sformatf("%s: ACCUM entry %0d band %0d reads %08h, but no segment of that entry was summed", what,
                      entry, band, got));
  endtask

  // stopped, accumulators and SWEEP_DONE cleared
  task automatic sweep_prepare(input int len, input int count);
    traffic = T_IDLE;
    wait_clk(LATENCY + 2);
    write_reg(A_CTRL, 32'h0);
    poll_reg(A_STATUS, 32'd0, ST_SEQ, 64, "sequencer stopped before a sweep");
    write_reg(A_CTRL, 32'h2);
    poll_reg(A_STATUS, 32'd0, ST_CLEAR_BUSY, 64, "accumulator clear before a sweep");
    write_reg(A_STATUS, ST_SWEEP_DONE | ST_CMD_ERROR | ST_MISMATCH);
    write_reg(A_SEG_LEN, 32'(len));
    write_reg(A_SEG_COUNT, 32'(count));
    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, "STATUS before a sweep");
    sweep_len = len;
  endtask

  task automatic sweep_start(input bit done, input string what);
    write_reg(A_CTRL, 32'h1);
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SEQ | (done ? ST_SWEEP_DONE : 32'd0), 32'hffff_ffff, {what, ", armed"});
    wait_clk(12);
    traffic = T_RANDOM;
    do
      @(clk_tick);
    while (history[int'(clk_edges % 16)].valid != 4'hf);
    sweep_first = clk_edges;
    sweep_first_ns = clk_rise_ns;
  endtask

  // The stop is raised just after boundary j, so the sweep ends at j + 1.
  task automatic stop_in_segment(input int j, input string what);
    if (clk_edges > boundary_at(j))
      error($sformatf("%s: boundary %0d passed before the stop was due", what, j));
    while (clk_edges < boundary_at(j) + 4)
      @(clk_tick);
    write_reg(A_CTRL, 32'h0);
    if (ack_rose_edge >= boundary_at(j + 1) - 2)
      error($sformatf("%s: stop acknowledged %0d cycles after boundary %0d, too late for segment %0d", what,
                      ack_rose_edge - boundary_at(j), j, j));
  endtask

  // Polls SEQ_BUSY after a stop whose final boundary is last. With clean
  // set, SWEEP_DONE was 0 before that boundary and must stay 0 while
  // SEQ_BUSY is 1.
  task automatic wait_seq_idle(input int last, input bit clean, input bit done, input string what);
    logic [31:0] got;
    longint raised;
    longint acked;
    longint final_edge;
    int n;
    final_edge = boundary_at(last);
    n = 0;
    do begin
      read_status(got, raised, acked);
      n++;
      if (acked <= final_edge && !got[1])
        error($sformatf("%s: STATUS read %0d cycles before the final boundary gave %08h, RUNNING must be 1", what,
                        final_edge - acked, got));
      if (acked <= final_edge + BUSY_FALL && !got[6])
        error($sformatf("%s: STATUS %08h in a read acknowledged %0d cycles from the final boundary, SEQ_BUSY must be 1",
                        what, got, acked - final_edge));
      if (raised >= final_edge + BUSY_FALL && got[6])
        error($sformatf("%s: STATUS %08h in a read raised %0d cycles after the final boundary, SEQ_BUSY must be 0",
                        what, got, raised - final_edge));
      if (got[1] && !got[6])
        error($sformatf("%s: STATUS %08h, RUNNING without SEQ_BUSY", what, got));
      if (clean && got[6] && got[5])
        error($sformatf("%s: STATUS %08h, SWEEP_DONE set while the final update is in flight", what, got));
    end while (got[6] && n < 64);
    if (got[6])
      error($sformatf("%s: SEQ_BUSY still 1 after %0d reads", what, n));
    else if (got !== (ST_INIT_DONE | (done ? ST_SWEEP_DONE : 32'd0)) && !(done && clean && got === ST_INIT_DONE))
      error($sformatf("%s: STATUS %08h once SEQ_BUSY fell, expected %08h", what, got,
                      ST_INIT_DONE | (done ? ST_SWEEP_DONE : 32'd0)));
    if (done && !got[5])
      expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", one cycle after SEQ_BUSY fell"});
  endtask

  // Full sweep of count segments. SWEEP_DONE rises after the last entry's
  // boundary, and an ACCUM read raised once the bit is seen must find that
  // entry updated. After the stop, the reads that follow SEQ_BUSY = 0 must
  // hold every update of the run, so a later read of the final entry must
  // not differ.
  task automatic full_sweep(input int count, input int len);
    string what;
    logic [31:0] got;
    longint raised;
    longint acked;
    logic [31:0] power [4];
    logic [31:0] final_power [4];
    logic [31:0] unused;
    int reads_before;
    int reads_after;
    int last;
    int final_entry;
    what = $sformatf("sweep of %0d segments of %0d cycles", count, len);
    sweep_prepare(len, count);
    sweep_start(1'b0, what);

    // SWEEP_DONE around the last entry's boundary
    reads_before = 0;
    reads_after = 0;
    do begin
      read_status(got, raised, acked);
      if ((got & ~ST_SWEEP_DONE) !== (ST_INIT_DONE | ST_SEQ))
        error($sformatf("%s: STATUS %08h while running, expected %08h apart from SWEEP_DONE", what, got,
                        ST_INIT_DONE | ST_SEQ));
      if (acked <= boundary_at(count) + DONE_RISE) begin
        reads_before++;
        if (got[5])
          error($sformatf("%s: SWEEP_DONE set in a read acknowledged %0d cycles from boundary %0d, before its update",
                          what, acked - boundary_at(count), count));
      end else begin
        reads_after++;
        if (raised >= boundary_at(count) + DONE_RISE && !got[5])
          error($sformatf("%s: SWEEP_DONE 0 in a read raised %0d cycles after boundary %0d", what,
                          raised - boundary_at(count), count));
      end
    end while (!got[5] && raised < boundary_at(count) + DONE_RISE);
    if (reads_before == 0)
      error($sformatf("%s: no STATUS read fell before boundary %0d", what, count));

    // reads raised after SWEEP_DONE was seen
    for (int k = 3; k >= 0; k--)
      expect_entry(count - 1, k, 1'b1, power[k], {what, ", read after SWEEP_DONE"});
    if (count > 1)
      expect_entry(0, $urandom_range(3), 1'b1, unused, {what, ", read after SWEEP_DONE"});
    if (count < 512)
      expect_entry(count, $urandom_range(3), 1'b0, unused, {what, ", entry past SEG_COUNT"});

    // stop, then SEQ_BUSY
    last = segment_now() + 2;
    stop_in_segment(last - 1, what);
    wait_seq_idle(last, 1'b0, 1'b1, what);
    final_entry = (last - 1) % count;
    for (int k = 3; k >= 0; k--)
      expect_entry(final_entry, k, 1'b1, final_power[k], {what, ", read after SEQ_BUSY fell"});
    wait_clk(2 * len + 64);
    for (int k = 3; k >= 0; k--) begin
      read_reg(accum_addr(final_entry, k), got);
      if (got !== final_power[k])
        error($sformatf("%s: ACCUM entry %0d band %0d read %08h once SEQ_BUSY fell, %08h later", what,
                        final_entry, k, final_power[k], got));
      read_reg(accum_addr(count - 1, k), got);
      if (got < power[k])
        error($sformatf("%s: ACCUM entry %0d band %0d fell from %08h to %08h", what, count - 1, k, power[k], got));
    end
    if (count == 512)
      for (int i = 0; i < 4; i++)
        expect_entry(1 + 170 * i, $urandom_range(3), 1'b1, unused, what);
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", after the stop"});
    $display("%s: %0d STATUS reads before the last entry's boundary, SWEEP_DONE seen in read %0d after it",
             what, reads_before, reads_after);
  endtask

  // SEG_COUNT is 4 at arming and written in segment 1. The sweep keeps 4,
  // so SWEEP_DONE follows entry 3 whatever was written.
  task automatic seg_count_in_sweep(input int written);
    string what;
    logic [31:0] got;
    longint raised;
    longint acked;
    logic [31:0] unused;
    int late;
    int last;
    what = $sformatf("SEG_COUNT 4 at arming, %0d written in segment 1", written);
    sweep_prepare(256, 4);
    sweep_start(1'b0, what);
    while (clk_edges < boundary_at(1) + 8)
      @(clk_tick);
    write_reg(A_SEG_COUNT, 32'(written));
    if (ack_rose_edge >= boundary_at(2) - 2)
      error($sformatf("%s: the write was acknowledged after boundary 2", what));

    // no set after entry 1, a set after entry 3
    late = 0;
    do begin
      read_status(got, raised, acked);
      if ((got & ~ST_SWEEP_DONE) !== (ST_INIT_DONE | ST_SEQ))
        error($sformatf("%s: STATUS %08h while running, expected %08h apart from SWEEP_DONE", what, got,
                        ST_INIT_DONE | ST_SEQ));
      if (acked <= boundary_at(4) + DONE_RISE) begin
        if (got[5])
          error($sformatf("%s: SWEEP_DONE set in a read raised %0d cycles from boundary 2, entry 1 is not the last",
                          what, raised - boundary_at(2)));
        if (raised >= boundary_at(2) + DONE_RISE)
          late++;
      end else if (raised >= boundary_at(4) + DONE_RISE && !got[5]) begin
        error($sformatf("%s: SWEEP_DONE 0 in a read raised %0d cycles after boundary 4, entry 3 is the last", what,
                        raised - boundary_at(4)));
      end
    end while (raised < boundary_at(4) + DONE_RISE);
    if (late == 0)
      error($sformatf("%s: no STATUS read fell between entry 1's update and boundary 4", what));
    for (int k = 0; k < 4; k++)
      expect_entry(3, k, 1'b1, unused, what);

    // stop, then every entry of the four
    last = segment_now() + 2;
    stop_in_segment(last - 1, what);
    wait_seq_idle(last, 1'b0, 1'b1, what);
    for (int entry = 0; entry < 8; entry++)
      expect_entry(entry, entry % 4, entry < 4, unused, what);
    expect_reg(A_SEG_COUNT, 32'(written), 32'hffff_ffff, {what, ", SEG_COUNT stored"});
  endtask

  // DELAY_0 and DELAY_1 of 300 give bands 3 and 0 a hold-off of 311 valid
  // samples, longer than the 64-cycle segments, so those bands leave their
  // entries unchanged and the sweep must still end with SWEEP_DONE.
  task automatic short_last_segment();
    string what;
    logic [31:0] unused;
    what = "segments shorter than the hold-off of bands 0 and 3";
    sweep_prepare(64, 2);
    write_reg(band_addr(0, R_DELAY), 32'd300);
    write_reg(band_addr(1, R_DELAY), 32'd300);
    traffic = T_RANDOM;
    wait_clk(400);
    traffic = T_IDLE;
    wait_clk(LATENCY + 2);
    sweep_start(1'b0, what);
    stop_in_segment(1, what);
    wait_seq_idle(2, 1'b1, 1'b1, what);
    for (int entry = 0; entry < 2; entry++)
      for (int k = 0; k < 4; k++)
        expect_entry(entry, k, k == 1 || k == 2, unused, what);
    write_reg(band_addr(0, R_DELAY), 32'd1);
    write_reg(band_addr(1, R_DELAY), 32'd1);
  endtask

  task automatic stop_mid_sweep();
    string what;
    logic [31:0] power [4];
    logic [31:0] got;
    logic [31:0] unused;
    what = "stop in segment 1 of 4";
    sweep_prepare(200, 4);
    sweep_start(1'b0, what);
    stop_in_segment(1, what);
    wait_seq_idle(2, 1'b1, 1'b0, what);
    for (int k = 3; k >= 0; k--)
      expect_entry(1, k, 1'b1, power[k], {what, ", read after SEQ_BUSY fell"});
    for (int k = 0; k < 4; k++) begin
      expect_entry(0, k, 1'b1, unused, what);
      expect_entry(2 + k / 2, k, 1'b0, unused, what);
    end
    wait_clk(400);
    for (int k = 0; k < 4; k++) begin
      read_reg(accum_addr(1, k), got);
      if (got !== power[k])
        error($sformatf("%s: ACCUM entry 1 band %0d read %08h once SEQ_BUSY fell, %08h later", what, k,
                        power[k], got));
    end
    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", SWEEP_DONE marks whole sweeps only"});
  endtask

  // A stop while armed idles the sequencer at once, stores nothing and
  // leaves SWEEP_DONE as it was.
  task automatic stop_while_armed(input bit done);
    string what;
    logic [31:0] unused;
    logic [31:0] flags;
    what = done ? "stop while armed with SWEEP_DONE set" : "stop while armed";
    flags = done ? ST_SWEEP_DONE : 32'd0;
    if (done) begin
      traffic = T_IDLE;
      expect_reg(A_STATUS, ST_INIT_DONE | flags, 32'hffff_ffff, {what, ", before arming"});
    end else begin
      sweep_prepare(64, 2);
    end
    write_reg(A_CTRL, 32'h1);
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SEQ | flags, 32'hffff_ffff, {what, ", armed"});
    wait_clk(20);
    write_reg(A_CTRL, 32'h0);
    expect_reg(A_STATUS, ST_INIT_DONE | flags, 32'hffff_ffff, {what, ", SEQ_BUSY falls at once"});
    if (!done)
      for (int k = 0; k < 4; k++)
        expect_entry(k / 2, k, 1'b0, unused, what);
  endtask

  // Needs SWEEP_DONE set and the sequencer idle.
  task automatic status_writes();
    string what;
    what = "STATUS writes with SWEEP_DONE set";
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, what);
    write_reg(A_STATUS, ST_FIELDS & ~ST_SWEEP_DONE);
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", bit 5 written 0"});
    write_reg(A_STATUS, ST_SWEEP_DONE);
    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", bit 5 written 1"});
  endtask

  // Needs SWEEP_DONE set and the sequencer idle.
  task automatic clear_commands();
    string what;
    logic [31:0] unused;
    what = "ACC_CLEAR with SWEEP_DONE set";
    write_reg(A_CTRL, 32'h1);
    write_reg(A_CTRL, 32'h3);
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SEQ | ST_CMD_ERROR | ST_SWEEP_DONE, 32'hffff_ffff,
               {what, ", refused while armed"});
    write_reg(A_CTRL, 32'h0);
    write_reg(A_STATUS, ST_CMD_ERROR);
    expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", stopped again"});
    write_reg(A_CTRL, 32'h2);
    expect_reg(A_STATUS, ST_INIT_DONE, ~ST_CLEAR_BUSY, {what, ", accepted"});
    poll_reg(A_STATUS, 32'd0, ST_CLEAR_BUSY, 64, what);
    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", clear finished"});
    expect_entry(1, $urandom_range(3), 1'b0, unused, what);
  endtask

  // With SEG_COUNT of 1 every boundary after the first sets SWEEP_DONE.
  // Before boundary m the bit is seen set and cleared, then a clearing write
  // is raised near the set of m, and the outcome is read half a segment
  // later. A clear performed before the set leaves the bit at 1, one after
  // it wipes the bit, and a later raise can never keep a set that an earlier
  // one wiped, so over all tries the outcome falls from 1 to 0 once. The
  // port cannot show in which cycle a write is performed, so the set winning
  // over a clear in its own cycle only moves that step by one cycle.
  localparam int RACE_SEG_LEN = 300;
  localparam int RACE_FIRST_NS = -40;
  localparam int RACE_LAST_NS = 240;

  task automatic clear_against_set();
    string what;
    real position [$];
    bit outcome [$];
    logic [31:0] got;
    logic [31:0] unused;
    longint raised;
    longint acked;
    realtime target;
    int status;
    int m;
    int kept;
    int wiped;
    real last_kept;
    real first_wiped;
    what = "clearing write against the set";
    sweep_prepare(RACE_SEG_LEN, 1);
    sweep_start(1'b0, what);
    watchdog_ns = $realtime + 400000.0 + 0.2 * (RACE_LAST_NS - RACE_FIRST_NS + 10) * RACE_SEG_LEN * clk_period;
    m = 0;
    for (int offset = RACE_FIRST_NS; offset <= RACE_LAST_NS; offset += 10) begin
      m += 2;

      // set by boundary m - 1, then cleared
      while (clk_edges < boundary_at(m - 1))
        @(clk_tick);
      do
        read_status(got, raised, acked);
      while (!got[5] && acked < boundary_at(m) - 100);
      if (!got[5])
        error($sformatf("%s: SWEEP_DONE not set by boundary %0d", what, m - 1));
      write_reg(A_STATUS, ST_SWEEP_DONE);
      read_status(got, raised, acked);
      if (acked > boundary_at(m) - 8)
        error($sformatf("%s: the clear before boundary %0d came too late", what, m));
      if (acked <= boundary_at(m) + DONE_RISE && got !== (ST_INIT_DONE | ST_SEQ))
        error($sformatf("%s: STATUS %08h after a clear in segment %0d, expected %08h", what, got, m - 1,
                        ST_INIT_DONE | ST_SEQ));

      // clear raised at the first reg_clk cycle from offset ns after boundary m
      target = sweep_first_ns + real'(boundary_at(m) - sweep_first) * clk_period + real'(offset);
      while ($realtime < target)
        @(reg_tick);
      xfer(1'b1, A_STATUS, ST_SWEEP_DONE, unused, status, 1'b1);
      raised = req_raised_edge;
      position.push_back(req_raised_at - sweep_first_ns - real'(boundary_at(m) - sweep_first) * clk_period);
      acked = ack_rose_edge;
      while (clk_edges < boundary_at(m) + RACE_SEG_LEN / 2)
        @(clk_tick);
      read_reg(A_STATUS, got);
      if (ack_rose_edge > boundary_at(m + 1))
        error($sformatf("%s: the outcome of boundary %0d was read after the next boundary", what, m));
      outcome.push_back(got[5]);
      if (acked <= boundary_at(m) + DONE_RISE && !got[5])
        error($sformatf("%s: a clear acknowledged %0d cycles from boundary %0d, before its set, left SWEEP_DONE 0",
                        what, acked - boundary_at(m), m));
      if (raised >= boundary_at(m) + DONE_RISE && got[5])
        error($sformatf("%s: a clear raised %0d cycles after boundary %0d, after its set, left SWEEP_DONE 1", what,
                        raised - boundary_at(m), m));
    end

    // one step from kept to wiped
    kept = 0;
    wiped = 0;
    last_kept = -1.0e9;
    first_wiped = 1.0e9;
    foreach (outcome[i])
      if (outcome[i]) begin
        kept++;
        if (position[i] > last_kept)
          last_kept = position[i];
      end else begin
        wiped++;
        if (position[i] < first_wiped)
          first_wiped = position[i];
      end
    if (kept == 0 || wiped == 0)
      error($sformatf("%s: %0d tries kept the bit and %0d wiped it, the tries do not straddle the set", what, kept,
                      wiped));
    else if (last_kept > first_wiped)
      error($sformatf("%s: a clear raised %0.1f ns after the boundary wiped the set, one raised at %0.1f ns did not",
                      what, first_wiped, last_kept));
    else
      $display("%s: clears raised up to %0.1f ns after the boundary kept SWEEP_DONE, from %0.1f ns on cleared it (%0d tries)",
               what, last_kept, first_wiped, outcome.size());
    sweep_prepare(64, 1);
  endtask

  // reg_rst_n alone keeps SWEEP_DONE and the sequencer, rst_n clears both.
  // Each reset is followed by a read raised in the first reg_clk cycle after
  // its release.
  task automatic resets_with_done();
    string what;
    logic [31:0] got;
    int status;
    what = "resets with SWEEP_DONE set";
    sweep_prepare(64, 1);
    sweep_start(1'b0, what);
    stop_in_segment(1, what);
    wait_seq_idle(2, 1'b0, 1'b1, what);

    // reg_rst_n, sequencer idle
    wait (!port_busy);
    @(reg_tick);
    reg_reset_pulse(4);
    @(reg_tick);
    xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
    if (got !== (ST_INIT_DONE | ST_SWEEP_DONE))
      error($sformatf("%s: STATUS in the first cycle after reg_rst_n reads %08h, expected %08h", what, got,
                      ST_INIT_DONE | ST_SWEEP_DONE));

    // reg_rst_n while running
    traffic = T_IDLE;
    wait_clk(LATENCY + 2);
    sweep_start(1'b1, what);
    wait_clk(100);
    wait (!port_busy);
    @(reg_tick);
    reg_reset_pulse(4);
    @(reg_tick);
    xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
    if (got !== (ST_INIT_DONE | ST_SEQ | ST_SWEEP_DONE))
      error($sformatf("%s: STATUS in the first cycle after reg_rst_n while running reads %08h, expected %08h", what,
                      got, ST_INIT_DONE | ST_SEQ | ST_SWEEP_DONE));

    // rst_n while running
    wait (!port_busy);
    @(clk_tick);
    clk_reset_pulse(4);
    @(reg_tick);
    xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
    if (got !== 32'd0)
      error($sformatf("%s: STATUS in the first cycle after rst_n reads %08h, expected 0", what, got));
    poll_reg(A_STATUS, ST_INIT_DONE, ST_INIT_DONE, 4096, {what, ", init pass after rst_n"});
    expect_reg(A_STATUS, ST_INIT_DONE, 32'hffff_ffff, {what, ", after the init pass"});
    traffic = T_IDLE;
  endtask

  // The sweep ends at boundary 2, which stores the last entry, and the first
  // STATUS read is raised at a new offset from it in each try. A read is
  // sampled in a cycle that only grows with the time it is raised, so reads
  // with different values must be ordered by that time: RUNNING falls at
  // the boundary, and 14 cycles later SEQ_BUSY falls in the cycle in which
  // SWEEP_DONE rises. No read may show both bits 0, and the first reads
  // that show each change are raised within one clk period of each other.
  localparam int POLL_FIRST_NS = -160;
  localparam int POLL_LAST_NS = 240;

  task automatic stop_and_poll();
    string what;
    logic [31:0] got;
    logic [31:0] unused;
    realtime target;
    real position;
    real last_running;
    real first_stopped;
    real last_busy;
    real first_idle;
    real last_clean;
    real first_done;
    real first_gap;
    real last_gap;
    int held;
    int status;
    sweep_prepare(64, 2);
    last_running = -1.0e9;
    first_stopped = 1.0e9;
    last_busy = -1.0e9;
    first_idle = 1.0e9;
    last_clean = -1.0e9;
    first_done = 1.0e9;
    first_gap = 1.0e9;
    last_gap = -1.0e9;
    held = 0;
    for (int offset = POLL_FIRST_NS; offset <= POLL_LAST_NS; offset += 10) begin
      what = $sformatf("stop at the last entry, first read from %0d ns after the final boundary", offset);
      traffic = T_IDLE;
      wait_clk(LATENCY + 2);
      write_reg(A_STATUS, ST_SWEEP_DONE);
      sweep_start(1'b0, what);
      stop_in_segment(1, what);
      target = sweep_first_ns + real'(boundary_at(2) - sweep_first) * clk_period + real'(offset);
      while ($realtime < target)
        @(reg_tick);
      xfer(1'b0, A_STATUS, 32'd0, got, status, 1'b1);
      position = req_raised_at - target + real'(offset);
      if (got[1]) begin
        if (position > last_running)
          last_running = position;
      end else if (position < first_stopped) begin
        first_stopped = position;
      end
      if (got[6]) begin
        if (position > last_busy)
          last_busy = position;
      end else if (position < first_idle) begin
        first_idle = position;
      end
      if (!got[5]) begin
        if (position > last_clean)
          last_clean = position;
      end else if (position < first_done) begin
        first_done = position;
      end
      if (!got[6] && !got[5]) begin
        if (position < first_gap)
          first_gap = position;
        if (position > last_gap)
          last_gap = position;
      end
      if (got[6] && !got[1])
        held++;
      if (got[6] && got[5])
        error($sformatf("%s: STATUS %08h, SWEEP_DONE set while the final update is in flight", what, got));
      wait_seq_idle(2, 1'b1, 1'b1, what);
      expect_entry(1, 3, 1'b1, unused, {what, ", read after SEQ_BUSY fell"});
    end

    what = "STATUS polled from the final boundary";
    if (last_running > first_stopped)
      error($sformatf("%s: RUNNING read 0 when raised at %0.1f ns and 1 at %0.1f ns", what, first_stopped,
                      last_running));
    if (last_busy > first_idle)
      error($sformatf("%s: SEQ_BUSY read 0 when raised at %0.1f ns and 1 at %0.1f ns", what, first_idle, last_busy));
    if (last_clean > first_done)
      error($sformatf("%s: SWEEP_DONE read 1 when raised at %0.1f ns and 0 at %0.1f ns", what, first_done,
                      last_clean));
    if (last_gap >= first_gap)
      error($sformatf("%s: SEQ_BUSY and SWEEP_DONE both 0 in reads raised from %0.1f ns to %0.1f ns",
                      what, first_gap, last_gap));
    if (first_done - first_idle >= clk_period || first_idle - first_done >= clk_period)
      error($sformatf("%s: SEQ_BUSY 0 from %0.1f ns but SWEEP_DONE 1 from %0.1f ns, not one cycle", what,
                      first_idle, first_done));
    if (held == 0)
      error($sformatf("%s: no read found SEQ_BUSY held after RUNNING fell", what));
    $display("%s: RUNNING 0 from %0.1f ns, SEQ_BUSY 0 from %0.1f ns, SWEEP_DONE 1 from %0.1f ns, %0d reads in between",
             what, first_stopped, first_idle, first_done, held);
  endtask

  // A sweep of two entries is stopped in its last segment with SEG_COUNT
  // rewritten to 4, and RUN = 1 is raised at a new offset from the final
  // boundary in each try. Whether the sequencer arms again while the final
  // update is in flight or not, that update is judged by the SEG_COUNT of
  // the run that stored it and must set SWEEP_DONE.
  localparam int REARM_SEG_LEN = 200;
  localparam int REARM_FIRST = -12;
  localparam int REARM_LAST = 16;

  task automatic rearm_in_flight();
    string what;
    logic [31:0] got;
    longint raised;
    longint acked;
    int rearmed;
    sweep_prepare(REARM_SEG_LEN, 2);
    rearmed = 0;
    for (int offset = REARM_FIRST; offset <= REARM_LAST; offset += 2) begin
      what = $sformatf("RUN raised %0d cycles from the final boundary", offset);
      traffic = T_IDLE;
      wait_clk(LATENCY + 2);
      write_reg(A_STATUS, ST_SWEEP_DONE);
      write_reg(A_SEG_COUNT, 32'd2);
      sweep_start(1'b0, what);
      while (clk_edges < boundary_at(1) + 4)
        @(clk_tick);
      write_reg(A_SEG_COUNT, 32'd4);
      write_reg(A_CTRL, 32'h0);
      while (clk_edges < boundary_at(2) + offset)
        @(clk_tick);
      write_reg(A_CTRL, 32'h1);
      raised = req_raised_edge;
      acked = ack_rose_edge;
      while (clk_edges < boundary_at(2) + 2 * DONE_RISE + 20)
        @(clk_tick);
      read_reg(A_STATUS, got);
      if (!got[5])
        error($sformatf("%s: STATUS %08h, the final update of entry 1 must set SWEEP_DONE", what, got));
      if (got[1] && acked <= boundary_at(2))
        error($sformatf("%s: STATUS %08h, RUN = 1 performed while running must leave the stop in force", what, got));
      if (got[1] && raised <= boundary_at(2) + 6)
        rearmed++;
      write_reg(A_CTRL, 32'h0);
      poll_reg(A_STATUS, 32'd0, ST_SEQ, 64, {what, ", stopped"});
      expect_reg(A_STATUS, ST_INIT_DONE | ST_SWEEP_DONE, 32'hffff_ffff, {what, ", stopped"});
    end
    $display("RUN again against the final update: %0d tries armed again within 6 cycles of the boundary", rearmed);
    if (rearmed == 0)
      error("RUN again against the final update: no try armed while the update was in flight");
  endtask

  task automatic status_tests();
    int saved;
    saved = valid_percent;
    valid_percent = 100;
    unequal_per_mille = 0;
    traffic = T_IDLE;
    watchdog_ns = $realtime + 2000000.0;
    wait_clk(LATENCY + 2);
    write_reg(A_NEGATE, 32'h0);
    for (int k = 0; k < 4; k++) begin
      write_reg(band_addr(k, R_LMS), LMS_RESET);
      write_reg(band_addr(k, R_DELAY), 32'd1);
    end

    stop_while_armed(1'b0);
    full_sweep(1, 64);
    status_writes();
    full_sweep(2, 64);
    stop_while_armed(1'b1);
    clear_commands();
    full_sweep(512, 64);
    seg_count_in_sweep(2);
    seg_count_in_sweep(8);
    short_last_segment();
    stop_mid_sweep();
    stop_and_poll();
    rearm_in_flight();
    clear_against_set();
    resets_with_done();
    valid_percent = saved;
  endtask

  // MAIN

  function automatic int unsigned name_seed(input string s);
    int unsigned h;
    h = 32'd2166136261;
    for (int i = 0; i < s.len(); i++)
      h = (h ^ 32'(s[i])) * 32'd16777619;
    return h;
  endfunction

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "short";
      if (test_name == "workload")
        case_name = "workload";
    end
    seed = name_seed({test_name, "/", case_name});
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, clk_period);

    if (test_name == "workload" || test_name == "stream" || test_name == "status") begin
      power_on_reset();
    end else if (test_name == "reset_clk" || test_name == "reset_reg" || test_name == "reset_both") begin
      run_reset(test_name == "reset_clk" ? RK_CLK : (test_name == "reset_reg" ? RK_REG : RK_BOTH));
    end else begin
      error($sformatf("unknown +test=%s", test_name));
      finish_run();
    end
    play_case(case_name, test_name == "workload");
    if (test_name == "stream" && case_name == "registers") begin
      clear_against_last_boundary();
      tap_reads_against_boundaries();
    end
    if (test_name == "status")
      status_tests();
    if (test_name == "workload")
      report_throughput();
    wait_clk(4);
    finish_run();
  end

endmodule
