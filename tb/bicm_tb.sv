module bicm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxSetup = 1024;
  localparam int MaxBeats = 1 << 15;

  localparam real Smp8Period = 13.5633;
  localparam real Smp6Period = 18.0844;
  localparam real ScanPeriod = 40.0;
  localparam real ResetLength = 200.0;
  localparam real ShortestPulse = 6.78;

  // register map
  localparam logic [7:0] Ctrl = 8'h00;
  localparam logic [7:0] Rate = 8'h04;
  localparam logic [7:0] Code = 8'h08;
  localparam logic [7:0] Cell = 8'h0C;
  localparam logic [7:0] Status = 8'h10;
  localparam logic [7:0] Frames = 8'h14;
  localparam logic [7:0] TableAddr = 8'h20;
  localparam logic [7:0] TableData = 8'h24;
  localparam logic [7:0] NucAddr = 8'h28;
  localparam logic [7:0] NucData = 8'h2C;

  localparam logic [1:0] Okay = 2'd0;
  localparam logic [1:0] Slverr = 2'd2;

  localparam int Stopped = 0;
  localparam int Start = 1;
  localparam int Run = 2;
  localparam int Drain = 3;

  // a reader may run this many stream cells ahead of its framer (fifo, prefetch, answer)
  localparam int ReaderLead = 80;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [31:0] bb_tdata = '0;
  logic [3:0]  bb_tkeep = '0;
  logic        bb_tvalid = 1'b0;
  logic        bb_tlast = 1'b0;
  logic        bb_tready;
  logic        cfg_phase;
  logic [7:0]  axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [7:0]  axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        smp8_clk = 1'b0;
  logic        smp6_clk = 1'b0;
  logic        cell_rst_n = 1'b0;
  logic        fa_clk;
  logic        fa_req;
  logic        fa_ack;
  logic [11:0] fa_i;
  logic [11:0] fa_q;
  logic        fb_clk;
  logic        fb_req;
  logic        fb_ack;
  logic [11:0] fb_i;
  logic [11:0] fb_q;

  bicm dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bb_tdata     (bb_tdata),
    .bb_tkeep     (bb_tkeep),
    .bb_tvalid    (bb_tvalid),
    .bb_tlast     (bb_tlast),
    .bb_tready    (bb_tready),
    .cfg_phase    (cfg_phase),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .smp8_clk     (smp8_clk),
    .smp6_clk     (smp6_clk),
    .cell_rst_n   (cell_rst_n),
    .fa_clk       (fa_clk),
    .fa_req       (fa_req),
    .fa_ack       (fa_ack),
    .fa_i         (fa_i),
    .fa_q         (fa_q),
    .fb_clk       (fb_clk),
    .fb_req       (fb_req),
    .fb_ack       (fb_ack),
    .fb_i         (fb_i),
    .fb_q         (fb_q)
  );

  bicm_framer #(.Name("A")) u_framer_a (
    .clk    (fa_clk),
    .req    (fa_req),
    .ack    (fa_ack),
    .cell_i (fa_i),
    .cell_q (fa_q)
  );

  bicm_framer #(.Name("B")) u_framer_b (
    .clk    (fb_clk),
    .req    (fb_req),
    .ack    (fb_ack),
    .cell_i (fb_i),
    .cell_q (fb_q)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  real core_period = 8.6956;
  int unsigned random_state = 32'h1;

  // xorshift, so that a run depends on +seed alone
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 10000) / 10000.0;
  endfunction

  // A miss lets the run go on, so that a later phase is still judged. Note
  // that $finish lets the calling process run on until its next wait, so a
  // failure is counted as a miss too, and BENCH PASS follows none.
  int misses = 0;

  function automatic void miss(input string reason);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, reason, $realtime);
    misses++;
  endfunction

  function automatic void fail(input string reason);
    miss(reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns  %s", $realtime, text);
  endfunction

  // case files
  string case_dir = "";
  logic [39:0] setup_mem [MaxSetup];
  logic [39:0] frame_mem [MaxBeats];
  logic [31:0] info_mem [16];
  int setup_lines;
  int beat_count;
  int cells_a;
  int cells_b;
  int codewords;
  int cw_cells;
  int case_frames;
  int ti_rows;
  int case_mod;
  int case_rate_mode;
  bit by_codeword = 1'b0;

  task automatic load_case(input string name, input bit codeword_stream);
    case_dir = {"tests/cases/", name};
    by_codeword = codeword_stream;
    foreach (info_mem[k]) info_mem[k] = '0;
    $readmemh({case_dir, "/info.hex"}, info_mem);
    $readmemh({case_dir, "/setup.hex"}, setup_mem);
    $readmemh({case_dir, "/frames.hex"}, frame_mem);
    setup_lines = int'(info_mem[0]);
    beat_count = int'(info_mem[1]);
    cells_a = int'(info_mem[2]);
    cells_b = int'(info_mem[3]);
    codewords = int'(info_mem[4]);
    cw_cells = int'(info_mem[5]);
    case_frames = int'(info_mem[6]);
    ti_rows = int'(info_mem[7]);
    case_mod = int'(info_mem[8]);
    case_rate_mode = int'(info_mem[11]);
    if (setup_lines == 0 || beat_count == 0 || beat_count > MaxBeats || setup_lines > MaxSetup)
      fail($sformatf("case %s has %0d setup lines and %0d beats", name, setup_lines, beat_count));
    if (codeword_stream) begin
      $readmemh({case_dir, "/cw_cells.hex"}, u_framer_a.expected);
      $readmemh({case_dir, "/cw_cells.hex"}, u_framer_b.expected);
      if (ti_rows > 1) fail($sformatf("case %s checks codewords but has %0d interleaver rows", name, ti_rows));
    end else begin
      $readmemh({case_dir, "/cells_a.hex"}, u_framer_a.expected);
      $readmemh({case_dir, "/cells_b.hex"}, u_framer_b.expected);
    end
    note($sformatf("case %s: %0d frames, %0d cells per codeword, %0d interleaver rows, mod %0d, rate mode %0d",
                   name, case_frames, cw_cells, ti_rows, case_mod, case_rate_mode));
  endtask

  // stream cells each channel receives from the start of the case
  function automatic int channel_cells(input int channel, input int frames);
    int stream;
    stream = frames * cw_cells;
    return channel == 0 ? (stream + 1) / 2 : stream / 2;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.6956;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;

    fork
      begin
        #(random_fraction() * core_period);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(random_fraction() * Smp8Period);
        forever #(Smp8Period / 2.0) smp8_clk = ~smp8_clk;
      end
      begin
        #(random_fraction() * Smp6Period);
        forever #(Smp6Period / 2.0) smp6_clk = ~smp6_clk;
      end
      begin
        #(random_fraction() * ScanPeriod);
        forever #(ScanPeriod / 2.0) scan_clk = ~scan_clk;
      end
    join_none

    run_test();
    if (misses == 0) $display("BENCH PASS");
    $finish;
  end

  // watchdog
  real watchdog_us = 3000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog");
  end

  // cell clock pulses
  real min_pulse = ShortestPulse;
  bit pulse_watch = 1'b0;
  bit pulse_tally = 1'b0;
  int short_pulses = 0;
  real fa_edge = 0.0;
  real fb_edge = 0.0;
  real fa_rise = 0.0;
  real fa_period = 0.0;
  int fa_edges = 0;
  int fb_edges = 0;
  real shortest_seen = 1.0e9;

  // with pulse_tally set a short pulse is a miss, so that the run goes on
  function automatic void judge_pulse(input string clock, input logic level, input real width);
    string reason;
    string side;
    if (width < shortest_seen) shortest_seen = width;
    if (width >= min_pulse) return;
    short_pulses++;
    side = level ? "low" : "high";
    reason = $sformatf("%s %s pulse of %0.3f ns, shortest allowed %0.2f ns", clock, side, width, min_pulse);
    if (pulse_tally) miss(reason);
    else fail(reason);
  endfunction

  always @(fa_clk) begin
    if (pulse_watch && fa_edges > 0) judge_pulse("fa_clk", fa_clk, $realtime - fa_edge);
    if (fa_clk) begin
      fa_period = $realtime - fa_rise;
      fa_rise = $realtime;
    end
    fa_edge = $realtime;
    fa_edges++;
  end

  always @(fb_clk) begin
    if (pulse_watch && fb_edges > 0) judge_pulse("fb_clk", fb_clk, $realtime - fb_edge);
    fb_edge = $realtime;
    fb_edges++;
  end

  task automatic watch_pulses(input real shortest);
    pulse_watch = 1'b0;
    min_pulse = shortest;
    fa_edges = 0;
    fb_edges = 0;
    shortest_seen = 1.0e9;
    short_pulses = 0;
    pulse_watch = 1'b1;
  endtask

  // in test mode the framer clocks are scan_clk itself
  bit follow_scan = 1'b0;

  always @(scan_clk) begin
    if (follow_scan) begin
      #1;
      if (fa_clk !== scan_clk || fb_clk !== scan_clk)
        fail($sformatf("fa_clk %b and fb_clk %b do not follow scan_clk %b", fa_clk, fb_clk, scan_clk));
    end
  end

  task automatic check_cell_period(input real period);
    repeat (4) @(posedge fa_clk);
    if (fa_period < period * 0.99 || fa_period > period * 1.01)
      fail($sformatf("fa_clk period %0.3f ns, expected %0.3f ns", fa_period, period));
  endtask

  // ports that must stay quiet while the logic behind them is in reset or stopped
  real ready_quiet_from = -1.0;
  real ready_quiet_to = -1.0;
  real ack_quiet_from = -1.0;
  real ack_quiet_to = -1.0;
  bit block_stopped = 1'b0;
  bit tready_closed = 1'b0;

  always @(negedge core_clk) begin
    if ($realtime >= ready_quiet_from && $realtime <= ready_quiet_to) begin
      if (axil_awready || axil_wready || axil_arready) fail("AXI4-Lite ready while in reset");
      if (bb_tready) fail("bb_tready while in reset");
    end
    if ($realtime >= ack_quiet_from && $realtime <= ack_quiet_to && (fa_ack || fb_ack))
      fail("framer ack while in reset");
    if (block_stopped && (fa_ack || fb_ack)) fail("framer ack while STOPPED");
    if (block_stopped && bb_tready) fail("bb_tready while STOPPED");
    if (tready_closed && bb_tready) fail("bb_tready after the last frame of DRAIN");
  end

  // last answers, sampled where the framers take them
  real answer_time_a = -1.0;
  real answer_time_b = -1.0;

  always @(negedge fa_clk) if (fa_ack) answer_time_a = $realtime;
  always @(negedge fb_clk) if (fb_ack) answer_time_b = $realtime;

  // the last CORE edge and the next CFG edge, for placing a write
  real core_rise = 0.0;
  real cfg_rise = 0.0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(negedge core_clk) if (cfg_phase) cfg_rise = $realtime + core_period / 2.0;

  // In test mode every root carries scan_clk, so the stream and the
  // AXI4-Lite master follow scan_clk instead of core_clk.
  logic port_clk;
  assign port_clk = test_mode ? scan_clk : core_clk;

  // baseband stream
  int beat_next = 0;
  int beat_end = 0;
  bit stream_on = 1'b0;
  int stream_gaps = 0;
  bit stop_after_frame = 1'b0;
  bit close_after_frame = 1'b0;
  bit took = 1'b0;
  int beats_taken = 0;
  int frames_taken = 0;

  always @(negedge port_clk) begin
    if (took) begin
      beats_taken++;
      if (bb_tlast) begin
        frames_taken++;
        if (close_after_frame) begin
          close_after_frame = 1'b0;
          tready_closed = 1'b1;
        end
        if (stop_after_frame) begin
          stop_after_frame = 1'b0;
          stream_on = 1'b0;
        end
      end
      beat_next++;
      bb_tvalid = 1'b0;
    end

    if (!bb_tvalid && stream_on && beat_next < beat_end && random_below(100) >= stream_gaps) begin
      {bb_tlast, bb_tkeep, bb_tdata} = frame_mem[beat_next][36:0];
      bb_tvalid = 1'b1;
    end
    took = bb_tvalid && bb_tready;
  end

  // beats up to the end of the given frame count
  function automatic int frame_beat_end(input int frames);
    int ended;
    ended = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (frame_mem[beat][36]) ended++;
      if (ended == frames) return beat + 1;
    end
    return beat_count;
  endfunction

  task automatic stream_from(input int first_beat);
    stream_on = 1'b0;
    bb_tvalid = 1'b0;
    took = 1'b0;
    beat_next = first_beat;
    beat_end = beat_count;
    stream_on = 1'b1;
  endtask

  // withdraws a held beat, which is only done while the block is stopped or in reset
  task automatic stream_off();
    stream_on = 1'b0;
    bb_tvalid = 1'b0;
    took = 1'b0;
  endtask

  // The AXI4-Lite master drives in the first CORE cycle of a CFG cycle and
  // samples in the second, which ends with the rising cfg_clk edge. In test
  // mode clk_cfg is scan_clk itself, so every scan_clk cycle is a CFG cycle.
  int cfg_timeout = 4000;
  int ready_delay = 0;
  real last_aw_time = 0.0;
  real last_w_time = 0.0;
  real bvalid_time = 0.0;
  real rvalid_time = 0.0;

  task automatic cfg_drive_point();
    if (test_mode) begin
      @(posedge scan_clk);
      #1;
    end else begin
      @(negedge core_clk iff !cfg_phase);
    end
  endtask

  task automatic cfg_sample_point();
    if (test_mode) @(negedge scan_clk);
    else @(negedge core_clk iff cfg_phase);
  endtask

  task automatic cfg_update_point();
    if (test_mode) begin
      @(posedge scan_clk);
      #1;
    end else begin
      @(negedge core_clk);
    end
  endtask

  task automatic axil_access(input bit do_write, input logic [7:0] waddr, input logic [31:0] wdata,
                             input logic [3:0] wstrb, input int order, input bit do_read,
                             input logic [7:0] raddr, output logic [1:0] bresp, output logic [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    bit b_seen;
    bit r_seen;
    int b_wait;
    int r_wait;
    int cycles;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    b_seen = 1'b0;
    r_seen = 1'b0;
    b_wait = ready_delay > 0 ? random_below(ready_delay + 1) : 0;
    r_wait = ready_delay > 0 ? random_below(ready_delay + 1) : 0;
    cycles = 0;
    bresp = Okay;
    rdata = '0;

    cfg_drive_point();
    axil_awaddr = waddr;
    axil_wdata = wdata;
    axil_wstrb = wstrb;
    axil_awvalid = do_write && order != 2;
    axil_wvalid = do_write && order != 1;
    axil_araddr = raddr;
    axil_arvalid = do_read;

    while (!(b_done && r_done)) begin
      cfg_sample_point();
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      ar_fire = axil_arvalid && axil_arready;
      b_fire = axil_bvalid && axil_bready;
      r_fire = axil_rvalid && axil_rready;
      if (axil_bvalid && !b_done && !(aw_done && w_done)) fail("write response before the write was taken");
      if (axil_rvalid && !r_done && !ar_done) fail("read data before the read address was taken");
      if (b_fire) bresp = axil_bresp;
      if (r_fire) begin
        rdata = axil_rdata;
        if (axil_rresp != Okay) fail($sformatf("read of %02h answered %0d", raddr, axil_rresp));
      end
      if (aw_fire) last_aw_time = $realtime;
      if (w_fire) last_w_time = $realtime;
      if (axil_bvalid && !b_done && !b_seen) bvalid_time = $realtime;
      if (axil_rvalid && !r_done && !r_seen) rvalid_time = $realtime;
      b_seen = b_seen || axil_bvalid;
      r_seen = r_seen || axil_rvalid;

      cfg_update_point();
      if (aw_fire) begin
        aw_done = 1'b1;
        axil_awvalid = 1'b0;
        if (order == 1 && !w_done) axil_wvalid = 1'b1;
      end
      if (w_fire) begin
        w_done = 1'b1;
        axil_wvalid = 1'b0;
        if (order == 2 && !aw_done) axil_awvalid = 1'b1;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        axil_arvalid = 1'b0;
      end
      if (b_fire) begin
        b_done = 1'b1;
        axil_bready = 1'b0;
      end
      if (r_fire) begin
        r_done = 1'b1;
        axil_rready = 1'b0;
      end

      // responses are taken after a random delay, and must be held until then
      if (!b_done && axil_bvalid && !axil_bready) begin
        if (b_wait == 0) axil_bready = 1'b1;
        else b_wait--;
      end
      if (!r_done && axil_rvalid && !axil_rready) begin
        if (r_wait == 0) axil_rready = 1'b1;
        else r_wait--;
      end

      cycles++;
      if (cycles > cfg_timeout)
        fail($sformatf("AXI4-Lite access (write %02h, read %02h) not answered", waddr, raddr));
    end
  endtask

  task automatic cfg_write_resp(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    axil_access(1'b1, addr, data, 4'hF, random_below(3), 1'b0, 8'h00, resp, unused);
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    cfg_write_resp(addr, data, resp);
    if (resp != Okay) fail($sformatf("write of %08h to %02h answered %0d", data, addr, resp));
  endtask

  task automatic cfg_write_refused(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    cfg_write_resp(addr, data, resp);
    if (resp != Slverr) fail($sformatf("write of %08h to %02h answered %0d, expected SLVERR", data, addr, resp));
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] unused;
    axil_access(1'b0, 8'h00, '0, 4'h0, 0, 1'b1, addr, unused, data);
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data & mask, value));
  endtask

  function automatic int state_of(input logic [31:0] status);
    return int'(status[1:0]);
  endfunction

  // late flags, STATUS bits 6 (A) and 7 (B)
  localparam logic [31:0] LateMask = 32'h0000_00C0;
  localparam int LateNone = 0;
  localparam int LateA = 1;
  localparam int LateB = 2;
  localparam int LateBoth = 3;
  localparam int LateAny = -1;

  function automatic int late_of(input logic [31:0] status);
    return int'(status[7:6]);
  endfunction

  function automatic string late_name(input int late);
    case (late)
      LateNone: return "neither flag";
      LateA: return "late_a alone";
      LateB: return "late_b alone";
      default: return "both flags";
    endcase
  endfunction

  task automatic expect_late(input int late, input string what);
    logic [31:0] status;
    cfg_read(Status, status);
    if (late_of(status) != late)
      fail($sformatf("%s: STATUS %08h shows %s, expected %s", what, status, late_name(late_of(status)), late_name(late)));
  endtask

  task automatic wait_state(input int state, input real limit_us);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    cfg_read(Status, status);
    while (state_of(status) != state) begin
      if ($realtime > deadline) fail($sformatf("STATUS stays at state %0d, expected %0d", state_of(status), state));
      cfg_read(Status, status);
    end
  endtask

  // setup lines from the case, in the order written there
  task automatic configure(input int first_line, input int last_line);
    for (int line = first_line; line <= last_line; line++)
      cfg_write(setup_mem[line][39:32], setup_mem[line][31:0]);
  endtask

  task automatic configure_all();
    configure(0, setup_lines - 1);
  endtask

  // framers
  task automatic framers_follow(input int start_codeword);
    if (by_codeword) begin
      u_framer_a.follow(start_codeword * cw_cells, 2);
      u_framer_b.follow(start_codeword * cw_cells + 1, 2);
      u_framer_a.cap = ((codewords - start_codeword) * cw_cells + 1) / 2;
      u_framer_b.cap = (codewords - start_codeword) * cw_cells / 2;
    end else begin
      u_framer_a.follow(0, 1);
      u_framer_b.follow(0, 1);
      u_framer_a.cap = cells_a;
      u_framer_b.cap = cells_b;
    end
  endtask

  task automatic framers_run(input int gap_a, input int gap_b);
    u_framer_a.gap = gap_a;
    u_framer_b.gap = gap_b;
    u_framer_a.enable = gap_a > 0;
    u_framer_b.enable = gap_b > 0;
  endtask

  task automatic framers_hold_check(input bit on);
    u_framer_a.hold_check = on;
    u_framer_b.hold_check = on;
  endtask

  task automatic framers_halt();
    u_framer_a.halt();
    u_framer_b.halt();
  endtask

  task automatic framers_drop();
    u_framer_a.drop();
    u_framer_b.drop();
  endtask

  task automatic wait_cells(input int count_a, input int count_b, input real limit_us, input string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (u_framer_a.count < count_a || u_framer_b.count < count_b) begin
      repeat (16) @(negedge core_clk);
      if ($realtime > deadline)
        fail($sformatf("%s: channel A has %0d of %0d cells, channel B %0d of %0d", what,
                       u_framer_a.count, count_a, u_framer_b.count, count_b));
    end
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // block control
  // The CORE reset is released for a few cycles first so that the synchronized
  // reset falls within the run. Verilator applies an asynchronous reset only on
  // its falling edge, and clk_cfg is held still in reset, so a synchronizer that
  // starts low would otherwise leave cfg_regs in its random start state.
  task automatic power_on(input real length);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    wait_ns(length);
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    frames_taken = 0;
    framers_drop();
    repeat (8) @(negedge core_clk);
    u_framer_a.listening = 1'b1;
    u_framer_b.listening = 1'b1;
    block_stopped = 1'b1;
  endtask

  task automatic start_block(input int gap_a, input int gap_b, input int start_codeword);
    block_stopped = 1'b0;
    cfg_write(Ctrl, 32'h1);
    enter_run(gap_a, gap_b, start_codeword);
  endtask

  task automatic enter_run(input int gap_a, input int gap_b, input int start_codeword);
    logic [31:0] status;
    wait_state(Run, 200.0);
    cfg_read(Status, status);
    if (!status[4]) fail("STATUS.cell_running is 0 in RUN");
    if (status[5] != case_rate_mode[0]) fail($sformatf("STATUS.rate_active is %0d in RUN, RATE is %0d", status[5], case_rate_mode));
    framers_follow(start_codeword);
    framers_hold_check(1'b1);
    framers_run(gap_a, gap_b);
  endtask

  // clears CTRL.enable and keeps the framers pulling until STOPPED
  task automatic stop_block(input int frames, input real limit_us);
    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);
    wait_state(Stopped, limit_us);
    wait_ns(100.0);
    framers_halt();
    block_stopped = 1'b1;
    if (frames > 0) check_delivered(frames);
  endtask

  // cells a channel receives from the given frames of the case
  function automatic int delivered(input int channel, input int frames);
    if (!by_codeword && frames == case_frames) return channel == 0 ? cells_a : cells_b;
    return channel_cells(channel, frames);
  endfunction

  task automatic check_delivered(input int frames);
    int want_a;
    int want_b;
    want_a = delivered(0, frames);
    want_b = delivered(1, frames);
    if (u_framer_a.count != want_a || u_framer_b.count != want_b)
      fail($sformatf("%0d frames gave %0d cells on A and %0d on B before STOPPED, expected %0d and %0d",
                     frames, u_framer_a.count, u_framer_b.count, want_a, want_b));
  endtask

  // A stops one cell short of the given frames and B two short, so that each
  // interleaver holds a ready cell and B's FIFO holds the last one.
  task automatic hold_last_cells(input int frames);
    u_framer_a.cap = delivered(0, frames) - 1;
    u_framer_b.cap = delivered(1, frames) - 2;
  endtask

  // DRAIN into STOPPED with a CELL write inside the hold delay
  //
  // B's last answer takes the last cell out of its FIFO on the next CELL edge.
  // A sequencer that raised the hold and entered STOPPED together would do so
  // on the third CORE edge after that pop, once the empty flag has passed its
  // synchronizer, and the CELL datapath would stop on the third CELL edge
  // after it. The first CELL write is placed on the first CFG edge from that
  // CORE edge, and A asks for its held cell so that the answer comes on the
  // next CELL edge. Writes then go back to back, each with a STATUS read,
  // until one is taken. From the first write taken or the first read of
  // STOPPED, neither framer may be answered until the next START, while both
  // keep asking. A write or read takes effect on the CFG edge that raises its
  // response, 1.5 core cycles ahead of the sample point that first sees it,
  // and on an idle port that edge comes 3.5 core cycles after the drive point.
  task automatic stop_window(input int frames, input real limit_us, input int late);
    int want_a;
    int want_b;
    int attempts;
    int drain_reads;
    bit accepted;
    logic [31:0] cell_config;
    logic [31:0] status;
    logic [1:0] resp;
    real cell_period;
    real last_pop;
    real stop_edge;
    real write_edge;
    real answer_edge;
    real ready_answer;
    real closed;
    string closed_by;
    real deadline;

    want_a = delivered(0, frames);
    want_b = delivered(1, frames);
    cell_period = case_rate_mode[0] ? Smp6Period : Smp8Period;
    if (u_framer_a.cap != want_a - 1 || u_framer_b.cap != want_b - 2)
      fail("the framers do not hold back their last cells");
    wait_cells(want_a - 16, want_b - 16, limit_us, "cells ahead of the STOPPED window");
    cfg_read(Cell, cell_config);
    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);

    deadline = $realtime + limit_us * 1000.0;
    while (u_framer_a.count < want_a - 1 || u_framer_b.count < want_b - 2) begin
      @(posedge fa_clk);
      if ($realtime > deadline)
        fail($sformatf("DRAIN: channel A has %0d of %0d cells, channel B %0d of %0d", u_framer_a.count,
                       want_a - 1, u_framer_b.count, want_b - 2));
    end
    repeat (16) @(posedge fa_clk);

    // edges of the window
    @(posedge fb_clk);
    u_framer_b.cap = want_b + 1;
    last_pop = $realtime + 2.0 * cell_period;
    stop_edge = core_rise;
    while (stop_edge < last_pop + 0.01) stop_edge += core_period;
    stop_edge += 2.0 * core_period;
    write_edge = cfg_rise;
    while (write_edge < stop_edge - 0.01) write_edge += 2.0 * core_period;
    answer_edge = last_pop;
    while (answer_edge < write_edge + 0.01) answer_edge += cell_period;
    if (write_edge - 4.0 * core_period < $realtime) fail("no time left to place the CELL write");

    accepted = 1'b0;
    closed = -1.0;
    closed_by = "";
    attempts = 0;
    drain_reads = 0;
    ready_answer = -1.0;
    fork
      begin
        wait_ns(answer_edge - cell_period + 1.0 - $realtime);
        u_framer_a.cap = want_a + 1;
      end
      begin
        wait (u_framer_b.count == want_b - 1);
        wait_ns(0.1);
        ready_answer = answer_time_b;
      end
      begin
        wait_ns(write_edge - 4.0 * core_period + 0.5 - $realtime);
        while (!accepted) begin
          axil_access(1'b1, Cell, cell_config, 4'hF, 0, 1'b1, Status, resp, status);
          attempts++;
          if (attempts == 1 && (bvalid_time - 1.5 * core_period < write_edge - 0.05 ||
                                bvalid_time - 1.5 * core_period > write_edge + 0.05))
            fail($sformatf("the first CELL write took effect at %0.3f ns, placed at %0.3f ns",
                           bvalid_time - 1.5 * core_period, write_edge));
          if (resp == Okay) begin
            if (state_of(status) != Stopped)
              fail($sformatf("CELL write taken with STATUS %08h after it", status));
            accepted = 1'b1;
            if (closed < 0.0) begin
              closed = bvalid_time - 1.5 * core_period;
              closed_by = "the CELL write was taken";
            end
          end else if (resp != Slverr) begin
            fail($sformatf("CELL write in DRAIN answered %0d", resp));
          end else if (state_of(status) == Drain) begin
            drain_reads++;
          end else if (state_of(status) == Stopped) begin
            if (closed < 0.0) begin
              closed = rvalid_time - 1.5 * core_period;
              closed_by = "STATUS read STOPPED";
            end
          end else begin
            fail($sformatf("STATUS %08h after a refused CELL write in DRAIN", status));
          end
          if (late != LateAny && late_of(status) != late)
            fail($sformatf("STATUS %08h in %s shows %s, expected %s", status, state_of(status) == Stopped ? "STOPPED" : "DRAIN",
                           late_name(late_of(status)), late_name(late)));
          if (closed >= 0.0 && answer_time_a > closed)
            fail($sformatf("framer A answered %0.1f ns after %s", answer_time_a - closed, closed_by));
          if (closed >= 0.0 && answer_time_b > closed)
            fail($sformatf("framer B answered %0.1f ns after %s", answer_time_b - closed, closed_by));
          if ($realtime > deadline) fail($sformatf("no CELL write taken in %0d attempts", attempts));
        end
      end
    join
    block_stopped = 1'b1;
    note($sformatf("CELL write taken at attempt %0d after %0d reads of DRAIN, A answered %0.1f ns ahead of it",
                   attempts, drain_reads, closed - answer_time_a));

    // both were answered as placed, or the window proved nothing
    if (ready_answer < last_pop - 0.5 * cell_period - 0.05 || ready_answer > last_pop - 0.5 * cell_period + 0.05)
      fail($sformatf("B's last ready cell was answered at %0.3f ns, expected at %0.3f ns", ready_answer,
                     last_pop - 0.5 * cell_period));
    if (u_framer_a.count != want_a) fail("A's held cell was not answered in DRAIN");
    if (late != LateAny && drain_reads == 0) fail("no STATUS read in DRAIN ahead of the CELL write");

    // both framers keep their next request pending through the hold delay and beyond
    repeat (64) @(posedge fa_clk);
    if (!u_framer_a.pending || !u_framer_b.pending) fail("a framer has no request pending in STOPPED");
    framers_halt();
    check_delivered(frames);
  endtask

  task automatic check_frames_register(input int length_errors);
    logic [31:0] status;
    cfg_expect(Frames, 32'hFFFF_FFFF, frames_taken, "FRAMES");
    cfg_read(Status, status);
    if (status[31:16] != length_errors)
      fail($sformatf("STATUS.length_errors is %0d, expected %0d", status[31:16], length_errors));
  endtask

  // one whole case from STOPPED, with every cell checked against the model
  task automatic run_case(input string name, input int gap_a, input int gap_b, input real limit_us);
    load_case(name, 1'b0);
    configure_all();
    start_block(gap_a, gap_b, 0);
    stream_from(0);
    wait_cells(cells_a, cells_b, limit_us, name);
    stop_block(case_frames, 200.0);
    stream_off();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "codes": test_codes();
      "tables": test_tables();
      "resets": test_resets();
      "rate_switch": test_rate_switch();
      "reset_switch": test_reset_switch();
      "rate_switches": begin
        test_reset_switch();
        test_rate_switch();
      end
      "drift": test_drift();
      "nuc_drain": test_nuc_drain();
      "deep_interleaver": test_deep_interleaver();
      "test_mode": test_test_mode();
      "nuc_keep": test_nuc_keep();
      "nuc_core_reset": test_nuc_core_reset();
      "nuc_resets": begin
        test_nuc_keep();
        test_nuc_core_reset();
      end
      "stop_answers": test_stop_answers();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // sustained rate in FUNC8 and FUNC6
  task automatic workload_phase(input string name, inout int starved, inout int worst, inout real interval);
    int window_a;
    int window_b;
    load_case(name, 1'b0);
    configure_all();
    window_a = cells_a - 16;
    window_b = cells_b - 16;
    u_framer_a.clear_figures();
    u_framer_b.clear_figures();
    u_framer_a.measure_until = window_a;
    u_framer_b.measure_until = window_b;
    u_framer_a.measure_arm = 1'b1;
    u_framer_b.measure_arm = 1'b1;
    start_block(8, 8, 0);
    stream_from(0);
    wait_cells(window_a, window_b, 2000.0, name);

    starved += u_framer_a.starved + u_framer_b.starved;
    worst = u_framer_a.worst_latency > worst ? u_framer_a.worst_latency : worst;
    worst = u_framer_b.worst_latency > worst ? u_framer_b.worst_latency : worst;
    interval = u_framer_a.interval() > interval ? u_framer_a.interval() : interval;
    interval = u_framer_b.interval() > interval ? u_framer_b.interval() : interval;
    note($sformatf("%s: A %0d cells at %0.2f cycles, worst latency %0d, starved %0d; B %0d cells at %0.2f cycles, worst latency %0d, starved %0d",
                   name, u_framer_a.window_cells, u_framer_a.interval(), u_framer_a.worst_latency, u_framer_a.starved,
                   u_framer_b.window_cells, u_framer_b.interval(), u_framer_b.worst_latency, u_framer_b.starved));
    u_framer_a.measuring = 1'b0;
    u_framer_b.measuring = 1'b0;

    wait_cells(cells_a, cells_b, 200.0, name);
    stop_block(case_frames, 200.0);
    stream_off();
  endtask

  task automatic test_workload();
    int starved;
    int worst;
    real interval;
    watchdog_us = 3000.0;
    power_on(250.0);
    starved = 0;
    worst = 0;
    interval = 0.0;
    workload_phase("workload_func8", starved, worst, interval);
    workload_phase("workload_func6", starved, worst, interval);
    check_frames_register(0);
    expect_late(LateNone, "STATUS after the workload");

    $display("FIGURE starved_requests %0d", starved);
    $display("FIGURE cell_interval_cycles %0.2f", interval);
    $display("FIGURE request_latency_cycles %0d", worst);
    if (starved > 0) fail($sformatf("%0d requests waited more than 5 cycles", starved));
    if (interval > 8.0) fail($sformatf("a cell every %0.2f cycles, slower than every 8", interval));
    if (worst > 5) fail($sformatf("worst request latency %0d cycles, over 5", worst));
  endtask

  // the framers ask at the rated rate, so no answer may be late
  task automatic code_case(input string name);
    run_case(name, 8, 8, 1500.0);
    expect_late(LateNone, {"STATUS after ", name});
  endtask

  // every code rate and modulation against the model
  task automatic test_codes();
    watchdog_us = 5000.0;
    power_on(250.0);
    stream_gaps = 10;
    ready_delay = 2;

    code_case("block_short_qpsk");
    code_case("block_short_b");
    code_case("code_long_b");
    check_frames_register(0);

    // frames 1 to 3 are short, long and with a wrong last tkeep
    code_case("code_short_r0");
    check_frames_register(3);

    code_case("code_short_r1");
    code_case("code_short_r3");
    code_case("code_short_r4");
    code_case("code_short_r5");
    code_case("code_short_r6");
    code_case("code_short_r7");
    check_frames_register(3);
  endtask

  // writes that only STOPPED accepts, tried while the block is not stopped
  task automatic refused_writes();
    logic [31:0] code;
    logic [31:0] cell_config;
    logic [31:0] rate;
    logic [31:0] unused;
    logic [1:0] resp;

    cfg_read(Code, code);
    cfg_read(Cell, cell_config);
    cfg_read(Rate, rate);

    cfg_write(TableAddr, 32'h0);
    cfg_write_refused(TableData, 32'hFFFF_FFFF);
    cfg_expect(TableAddr, 32'h1FF, 32'h0, "TABLE_ADDR after a refused TABLE_DATA write");
    cfg_write(NucAddr, 32'h5);
    cfg_write_refused(NucData, 32'h0800_0800);
    cfg_expect(NucAddr, 32'h3F, 32'h5, "NUC_ADDR after a refused NUC_DATA write");

    cfg_write_refused(Code, code ^ 32'h0100_0F0F);
    cfg_write_refused(Cell, cell_config ^ 32'h0000_1F03);
    cfg_write_refused(Rate, rate ^ 32'h1);
    cfg_expect(Code, 32'hFFFF_FFFF, code, "CODE after a refused write");
    cfg_expect(Cell, 32'hFFFF_FFFF, cell_config, "CELL after a refused write");
    cfg_expect(Rate, 32'hFFFF_FFFF, rate, "RATE after a refused write");

    // a partial strobe on CTRL would stop the block if it were taken
    axil_access(1'b1, Ctrl, 32'h0, 4'h1, 0, 1'b0, 8'h00, resp, unused);
    if (resp != Slverr) fail($sformatf("CTRL write with wstrb 1 answered %0d", resp));
    cfg_expect(Ctrl, 32'h1, 32'h1, "CTRL after a write with wstrb 1");
  endtask

  task automatic register_checks_stopped();
    logic [1:0] resp;
    logic [31:0] data;

    // write and read pending together
    axil_access(1'b1, TableAddr, 32'h1A5, 4'hF, 0, 1'b1, TableAddr, resp, data);
    if (resp != Okay || data[8:0] != 9'h1A5) fail($sformatf("TABLE_ADDR written and read together reads %03h", data));
    axil_access(1'b1, Code, 32'h0215_3C2D, 4'hF, 0, 1'b1, Code, resp, data);
    if (resp != Okay || data != 32'h0215_3C2D) fail($sformatf("CODE written and read together reads %08h", data));
    axil_access(1'b1, NucAddr, 32'h2A, 4'hF, 1, 1'b1, NucAddr, resp, data);
    if (resp != Okay || data[5:0] != 6'h2A) fail($sformatf("NUC_ADDR written and read together reads %02h", data));

    // strobes other than 4'hF
    axil_access(1'b1, Code, 32'h0, 4'h7, 0, 1'b0, 8'h00, resp, data);
    if (resp != Slverr) fail($sformatf("CODE write with wstrb 7 answered %0d", resp));
    axil_access(1'b1, Code, 32'h0, 4'h0, 2, 1'b0, 8'h00, resp, data);
    if (resp != Slverr) fail($sformatf("CODE write with wstrb 0 answered %0d", resp));
    axil_access(1'b1, NucAddr, 32'h0, 4'h8, 1, 1'b0, 8'h00, resp, data);
    if (resp != Slverr) fail($sformatf("NUC_ADDR write with wstrb 8 answered %0d", resp));
    cfg_expect(Code, 32'hFFFF_FFFF, 32'h0215_3C2D, "CODE after writes with partial strobes");
    cfg_expect(NucAddr, 32'h3F, 32'h2A, "NUC_ADDR after a write with a partial strobe");

    // unlisted addresses and write-only registers
    cfg_write(8'h18, 32'hFFFF_FFFF);
    cfg_expect(8'h18, 32'hFFFF_FFFF, 32'h0, "unlisted address 18");
    cfg_expect(8'hFC, 32'hFFFF_FFFF, 32'h0, "unlisted address FC");
    cfg_expect(TableData, 32'hFFFF_FFFF, 32'h0, "TABLE_DATA");
    cfg_expect(NucData, 32'hFFFF_FFFF, 32'h0, "NUC_DATA");
    cfg_expect(Ctrl, 32'hFFFF_FFFF, 32'h0, "CTRL when stopped");
    cfg_expect(Status, 32'h0000_0033, 32'h0000_0010, "STATUS when stopped in FUNC8");
  endtask

  // the 765-entry Type A table and a table with a degree-32 group
  task automatic test_tables();
    logic [31:0] status;
    watchdog_us = 3000.0;
    power_on(250.0);
    ready_delay = 1;

    load_case("table_long_a", 1'b0);
    configure_all();
    start_block(2, 2, 0);
    stream_from(0);
    wait_cells(1500, 1500, 500.0, "table_long_a");
    refused_writes();
    wait_cells(cells_a, cells_b, 1000.0, "table_long_a");
    stop_block(case_frames, 200.0);
    stream_off();

    // the same frame again on the kept configuration shows that nothing was written
    start_block(2, 2, 0);
    stream_from(0);
    wait_cells(cells_a, cells_b, 1000.0, "table_long_a again");
    stop_block(case_frames, 200.0);
    stream_off();
    check_frames_register(0);

    register_checks_stopped();

    load_case("table_short_r2", 1'b0);
    configure_all();
    block_stopped = 1'b0;
    cfg_write(Ctrl, 32'h1);
    cfg_write_refused(Code, 32'h0);
    wait_state(Run, 200.0);
    framers_follow(0);
    framers_hold_check(1'b1);
    framers_run(2, 2);
    stream_from(0);
    wait_cells(cells_a / 2, cells_b / 2, 1000.0, "table_short_r2");

    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);
    cfg_read(Status, status);
    if (state_of(status) != Drain) fail($sformatf("STATUS state %0d after CTRL.enable was cleared mid-stream", state_of(status)));
    cfg_write_refused(Cell, 32'h0000_0102);
    cfg_write_refused(TableData, 32'h0);
    wait_state(Stopped, 500.0);
    wait_ns(100.0);
    framers_halt();
    block_stopped = 1'b1;
    check_delivered(case_frames);
    stream_off();
    check_frames_register(0);
  endtask

  // resets
  int restart_count = 0;

  function automatic int stream_position(input int channel);
    if (channel == 0) return u_framer_a.first + 2 * (u_framer_a.count - 1);
    return u_framer_b.first + 2 * (u_framer_b.count - 1);
  endfunction

  function automatic int stream_lead();
    return stream_position(0) > stream_position(1) ? stream_position(0) : stream_position(1);
  endfunction

  task automatic random_moment(input real period);
    repeat (random_below(8)) @(posedge fa_clk);
    wait_ns(random_fraction() * period);
  endtask

  // After a CELL reset both channels restart at the oldest codeword that
  // neither reader had begun. A reader runs up to ReaderLead stream cells
  // ahead of its framer, so the codeword after the next is accepted only when
  // the leading channel was that close to the end of its codeword.
  task automatic find_restart(input int gap_a, input int gap_b);
    int position_a;
    int position_b;
    int lead;
    int last_codeword;
    int remaining;
    int restart;
    position_a = stream_position(0);
    position_b = stream_position(1);
    lead = position_a > position_b ? position_a : position_b;
    last_codeword = lead / cw_cells;
    remaining = (last_codeword + 1) * cw_cells - 1 - lead;

    u_framer_a.checking = 1'b0;
    u_framer_a.count = 0;
    u_framer_a.cap = 2;
    u_framer_a.gap = 2;
    u_framer_a.enable = 1'b1;
    wait_cells(2, 0, 300.0, "first cells after the CELL reset");

    restart = -1;
    for (int candidate = last_codeword + 1; candidate <= last_codeword + 2; candidate++) begin
      if (restart < 0 && candidate < codewords &&
          u_framer_a.seen_cell(0) == u_framer_a.expected[candidate * cw_cells] &&
          u_framer_a.seen_cell(1) == u_framer_a.expected[candidate * cw_cells + 2])
        restart = candidate;
    end
    if (restart < 0)
      fail($sformatf("the first cells after the CELL reset (%06h %06h) do not start codeword %0d or %0d",
                     u_framer_a.seen_cell(0), u_framer_a.seen_cell(1), last_codeword + 1, last_codeword + 2));
    if (restart == last_codeword + 2 && remaining >= ReaderLead)
      fail($sformatf("restart at codeword %0d, but the leading channel was %0d cells from the end of codeword %0d",
                     restart, remaining, last_codeword));
    note($sformatf("CELL reset: A at stream cell %0d, B at %0d, restart at codeword %0d",
                   position_a, position_b, restart));

    u_framer_a.first = restart * cw_cells;
    u_framer_a.stride = 2;
    u_framer_a.checking = 1'b1;
    u_framer_a.cap = ((codewords - restart) * cw_cells + 1) / 2;
    u_framer_b.follow(restart * cw_cells + 1, 2);
    u_framer_b.cap = (codewords - restart) * cw_cells / 2;
    framers_hold_check(1'b1);
    framers_run(gap_a, gap_b);
    restart_count++;
  endtask

  task automatic cell_reset(input int state, input int gap_a, input int gap_b);
    real fall;
    real rise;
    logic [31:0] status;
    framers_hold_check(1'b0);
    random_moment(Smp6Period);
    u_framer_a.enable = 1'b0;
    u_framer_b.enable = 1'b0;
    fall = $realtime;
    cell_rst_n = 1'b0;
    ack_quiet_from = fall + 3.0 * Smp6Period;
    ack_quiet_to = fall + ResetLength + Smp6Period;
    wait_ns(ResetLength);
    cell_rst_n = 1'b1;
    rise = $realtime;

    // the CFG side is not in reset, so the first access is taken at once
    cfg_read(Status, status);
    if ($realtime - rise > 6.0 * core_period * 2.0) fail("STATUS read after the CELL reset was slow");
    if (status[5] != case_rate_mode[0]) fail("STATUS.rate_active changed during a CELL reset");
    cfg_expect(Rate, 32'h1, case_rate_mode, "RATE after a CELL reset");

    framers_drop();
    wait_state(state, 100.0);
    cfg_read(Status, status);
    if (status[5] != case_rate_mode[0]) fail("STATUS.rate_active changed after a CELL reset");
    find_restart(gap_a, gap_b);
  endtask

  // an AXI4-Lite write held through a CORE reset must be taken right after it
  task automatic write_through_reset(input logic [7:0] addr, input logic [31:0] data, input real rise);
    logic [1:0] resp;
    logic [31:0] unused;
    axil_access(1'b1, addr, data, 4'hF, 0, 1'b0, 8'h00, resp, unused);
    if (resp != Okay) fail($sformatf("write after the reset answered %0d", resp));
    if (last_aw_time < rise || last_w_time < rise) fail("a write was taken while in reset");
    if (last_aw_time > rise + 5.0 * 2.0 * core_period || last_w_time > rise + 5.0 * 2.0 * core_period)
      fail($sformatf("the write waiting at the end of the reset was taken %0.1f ns after it", last_aw_time - rise));
  endtask

  task automatic core_reset(input bit with_cell, input real slowest);
    real fall;
    real rise;
    framers_hold_check(1'b0);
    random_moment(slowest);
    u_framer_a.enable = 1'b0;
    u_framer_b.enable = 1'b0;
    fall = $realtime;
    core_rst_n = 1'b0;
    if (with_cell) cell_rst_n = 1'b0;

    // The CELL datapath reset passes two synchronizer flops and a register, so
    // the ports are judged from three cycles of the slowest clock after the fall.
    ready_quiet_from = fall + 3.0 * slowest;
    ready_quiet_to = fall + ResetLength + core_period;
    ack_quiet_from = fall + 3.0 * slowest;
    ack_quiet_to = fall + ResetLength + 4.0 * slowest;

    fork
      begin
        wait_ns(ResetLength);
        core_rst_n = 1'b1;
        if (with_cell) cell_rst_n = 1'b1;
      end
      begin
        wait_ns(100.0);
        write_through_reset(TableAddr, 32'h0AB, fall + ResetLength);
      end
    join
    rise = fall + ResetLength;

    // STOPPED, registers at reset values, table and NUC kept
    block_stopped = 1'b1;
    framers_drop();
    stream_off();
    frames_taken = 0;
    cfg_expect(TableAddr, 32'h1FF, 32'h0AB, "TABLE_ADDR written right after the reset");
    cfg_expect(Code, 32'hFFFF_FFFF, 32'h0, "CODE after a CORE reset");
    cfg_expect(Cell, 32'hFFFF_FFFF, 32'h0, "CELL after a CORE reset");
    cfg_expect(Frames, 32'hFFFF_FFFF, 32'h0, "FRAMES after a CORE reset");
    cfg_expect(Ctrl, 32'hFFFF_FFFF, 32'h0, "CTRL after a CORE reset");
    cfg_expect(Rate, 32'h1, with_cell ? 32'h0 : 32'h1, "RATE after a CORE reset");
    expect_late(LateNone, "STATUS after a CORE reset");
    note($sformatf("%s reset from %0.3f to %0.3f ns, waiting write taken %0.1f ns after it",
                   with_cell ? "both" : "core", fall, rise, last_aw_time - rise));
  endtask

  task automatic restart_from_setup(input int rate_mode, input int gap_a, input int gap_b, input bit reset_in_start);
    logic [31:0] status;
    real deadline;
    configure(1, 2);
    case_rate_mode = rate_mode;

    // the mux reports the selected gate open before START is needed
    deadline = $realtime + 2000.0;
    cfg_read(Status, status);
    while (!(status[4] && status[5] == rate_mode[0])) begin
      if ($realtime > deadline) fail($sformatf("STATUS %08h: the mux does not settle on rate %0d", status, rate_mode));
      cfg_read(Status, status);
    end

    // A CELL reset that meets START keeps the state, so RUN still follows and
    // the stream begins at codeword 0 with channel A.
    if (reset_in_start) begin
      block_stopped = 1'b0;
      fork
        cfg_write(Ctrl, 32'h1);
        begin
          @(negedge core_clk iff axil_wvalid && axil_wready);
          wait_ns(random_fraction() * 10.0);
          cell_rst_n = 1'b0;
          wait_ns(ResetLength);
          cell_rst_n = 1'b1;
        end
      join
      enter_run(gap_a, gap_b, 0);
    end else begin
      start_block(gap_a, gap_b, 0);
    end
    stream_from(0);
  endtask

  task automatic test_resets();
    int half;
    watchdog_us = 4000.0;
    half = 0;

    // from the random start that +verilator+rand+reset gives
    power_on(ResetLength);
    cfg_expect(Rate, 32'hFFFF_FFFF, 32'h0, "RATE after both resets");
    cfg_expect(Status, 32'hFFFF_00C3, 32'h0, "STATUS after both resets");
    restart_count = 0;

    load_case("reset_func6", 1'b1);
    half = cw_cells / 2;
    configure_all();
    start_block(2, 8, 0);
    check_cell_period(Smp6Period);
    watch_pulses(8.9);
    stream_from(0);

    // A leads when the first CELL reset comes, B when the second does
    wait_cells(half + half / 2 + random_below(half), 0, 1000.0, "traffic before the first CELL reset");
    cell_reset(Run, 8, 2);
    wait_cells(u_framer_a.count + half / 2, u_framer_b.count + half + random_below(half), 1000.0,
               "traffic before the second CELL reset");
    cell_reset(Run, 2, 2);
    wait_cells(u_framer_a.count + half, u_framer_b.count + half, 1000.0, "traffic after the CELL resets");

    // CORE alone in FUNC6 keeps the rate, so cell_clk never shows an SMP8 pulse
    core_reset(1'b0, Smp6Period);
    restart_from_setup(1, 2, 3, 1'b1);
    check_cell_period(Smp6Period);
    wait_cells(half + random_below(half), half, 1000.0, "traffic after the CORE reset");

    // both together return to FUNC8
    watch_pulses(ShortestPulse);
    core_reset(1'b1, Smp6Period);
    restart_from_setup(0, 3, 2, 1'b0);
    check_cell_period(Smp8Period);
    wait_cells(cw_cells, cw_cells, 1000.0, "traffic after both resets");

    // a CELL reset within DRAIN returns to DRAIN, which still completes
    while ((stream_lead() % cw_cells) < cw_cells / 4 || (stream_lead() % cw_cells) > cw_cells / 2)
      repeat (16) @(negedge core_clk);
    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);
    cell_reset(Drain, 2, 2);
    framers_hold_check(1'b0);
    wait_state(Stopped, 1000.0);
    wait_ns(100.0);
    framers_halt();
    block_stopped = 1'b1;
    stream_off();
    check_frames_register(0);
    if (restart_count != 3) fail("a CELL reset restart was not checked");

    // the next start after that DRAIN enters RUN and sends codeword 0 again
    block_stopped = 1'b0;
    cfg_write(Ctrl, 32'h1);
    wait_state(Run, 20.0);
    framers_follow(0);
    framers_hold_check(1'b1);
    framers_run(2, 2);
    stream_from(0);
    stop_after_frame = 1'b1;
    wait_cells(channel_cells(0, 1), channel_cells(1, 1), 500.0,
               "codeword 0 after the DRAIN with a CELL reset");
    stop_block(1, 200.0);
    stream_off();
    check_frames_register(0);
  endtask

  // FUNC8 to FUNC6 and back, with new modulation, depth and NUC on every start
  task automatic switch_phase(input string name, input real period);
    load_case(name, 1'b0);
    configure_all();
    start_block(3, 3, 0);
    hold_last_cells(case_frames);
    check_cell_period(period);
    stream_from(0);
    stop_window(case_frames, 1000.0, LateAny);
    stream_off();
  endtask

  task automatic test_rate_switch();
    watchdog_us = 3000.0;
    power_on(250.0);
    watch_pulses(ShortestPulse);
    switch_phase("switch_func8", Smp8Period);
    switch_phase("switch_func6", Smp6Period);
    switch_phase("switch_back", Smp8Period);
    if (fa_edges < 1000 || fb_edges < 1000) fail("the cell clocks hardly ran");
    note($sformatf("shortest fa_clk or fb_clk pulse %0.3f ns over %0d and %0d edges", shortest_seen, fa_edges, fb_edges));
  endtask

  // both resets across a switch to FUNC6
  //
  // A RATE write in STOPPED starts the switch, and both resets fall 0 to
  // 100 ns after its response, within 10 ns of each other, and stay low for
  // 200 to 300 ns. RATE is cleared while the gates change over, so the mux
  // turns back to smp8_clk from wherever the handover stands. The offsets
  // are spread evenly over the 100 ns, one random point in each slot.
  localparam int ResetSwitches = 64;

  task automatic settle_func8(input string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 2000.0;
    cfg_read(Status, status);
    while ((status & 32'h33) != 32'h10) begin
      if ($realtime > deadline)
        fail($sformatf("%s: STATUS %08h, expected STOPPED with the SMP8 gate open", what, status));
      cfg_read(Status, status);
    end
  endtask

  task automatic reset_switch(input int number, inout int short_switches);
    real offset;
    real skew;
    real core_length;
    real cell_length;
    real core_fall;
    real released;
    real settled;
    bit core_first;
    int short_before;
    string phase;

    offset = (real'(number) + random_fraction()) * 100.0 / real'(ResetSwitches);
    skew = random_fraction() * 10.0;
    core_first = random_below(2) == 0;
    core_length = ResetLength + random_fraction() * 100.0;
    cell_length = ResetLength + random_fraction() * 100.0;
    short_before = short_pulses;

    fork
      cfg_write(Rate, 32'h1);
      begin
        // the response is taken on the cfg_clk edge half a core cycle after this sample point
        @(negedge core_clk iff cfg_phase && axil_bvalid && axil_bready);
        wait_ns(core_period / 2.0 + offset);
        core_fall = $realtime + (core_first ? 0.0 : skew);
        ready_quiet_from = core_fall + 3.0 * Smp6Period;
        ready_quiet_to = core_fall + core_length + core_period;
        fork
          begin
            if (!core_first) wait_ns(skew);
            core_rst_n = 1'b0;
            wait_ns(core_length);
            core_rst_n = 1'b1;
          end
          begin
            if (core_first) wait_ns(skew);
            cell_rst_n = 1'b0;
            wait_ns(cell_length);
            cell_rst_n = 1'b1;
          end
        join
      end
    join
    released = $realtime;
    framers_drop();

    // each release passes three cycles of the slowest clock before the first access
    wait_ns(3.0 * Smp6Period);
    settle_func8($sformatf("switch %0d", number));
    settled = $realtime;
    cfg_expect(Rate, 32'hFFFF_FFFF, 32'h0, $sformatf("RATE after the resets of switch %0d", number));
    check_cell_period(Smp8Period);

    if (short_pulses > short_before) begin
      short_switches++;
      phase = $sformatf("switch %0d: %s reset %0.1f ns after the RATE response, the other %0.1f ns later",
                        number, core_first ? "CORE" : "CELL", offset, skew);
      note($sformatf("%s, CORE low %0.1f ns, CELL low %0.1f ns, %0d short pulses, FUNC8 read %0.1f ns after the release",
                     phase, core_length, cell_length, short_pulses - short_before, settled - released));
    end
  endtask

  task automatic test_reset_switch();
    int short_switches;
    watchdog_us = 3000.0;
    power_on(ResetLength);
    settle_func8("after power-on");
    check_cell_period(Smp8Period);
    watch_pulses(ShortestPulse);
    pulse_tally = 1'b1;
    short_switches = 0;
    for (int number = 0; number < ResetSwitches; number++) reset_switch(number, short_switches);
    pulse_tally = 1'b0;
    note($sformatf("%0d switches with both resets, shortest fa_clk or fb_clk pulse %0.3f ns over %0d and %0d edges",
                   ResetSwitches, shortest_seen, fa_edges, fb_edges));
    if (short_switches > 0)
      miss($sformatf("%0d of %0d switches with both resets gave a pulse shorter than %0.2f ns",
                     short_switches, ResetSwitches, ShortestPulse));
  endtask

  // the leading channel stops exactly two codeword halves ahead at the store's limit
  task automatic wait_still(input int count_a, input int count_b, input string what);
    wait_cells(count_a, count_b, 1000.0, what);
    repeat (3000) @(posedge fa_clk);
    if (u_framer_a.count != count_a || u_framer_b.count != count_b)
      fail($sformatf("%s: A has %0d cells, B %0d, expected %0d and %0d", what,
                     u_framer_a.count, u_framer_b.count, count_a, count_b));
  endtask

  task automatic test_drift();
    int pair;
    watchdog_us = 3000.0;
    power_on(250.0);
    load_case("drift", 1'b1);
    pair = cw_cells;
    configure_all();
    start_block(2, 0, 0);
    stream_from(0);

    // A is left asking for the cell of codeword 2, which comes once B frees codeword 0
    wait_still(pair, 0, "A alone");
    if (!u_framer_a.pending) fail("A stopped without a pending request");
    expect_late(LateNone, "STATUS with A waiting on the store");

    // each waiting request is answered late, so its channel's flag is set
    framers_run(0, 2);
    wait_still(pair + 1, 2 * pair, "B alone");
    expect_late(LateA, "STATUS with B waiting on the store");
    framers_run(2, 5);
    wait_cells(3 * pair, 3 * pair, 1000.0, "both");
    repeat (500) @(posedge fa_clk);
    if (u_framer_a.count != 3 * pair || u_framer_b.count != 3 * pair)
      fail($sformatf("six codewords gave %0d cells on A and %0d on B, expected %0d each",
                     u_framer_a.count, u_framer_b.count, 3 * pair));
    stop_block(0, 200.0);
    stream_off();
    check_frames_register(0);
    expect_late(LateBoth, "STATUS after the drift");
  endtask

  // answers around STOPPED
  //
  // DRAIN may end only once each channel has answered every cell it took. A
  // has one more request pending when the hold is raised, and B asks while
  // the block is stopped. Both requests must wait for the next START and take
  // the first cell of each channel.
  task automatic test_stop_answers();
    int want_a;
    int want_b;
    real start_time;
    real deadline;
    logic [31:0] status;
    watchdog_us = 3000.0;
    power_on(250.0);

    // one 13/15 codeword at 256-NUC with a one-row interleaver, checked in stream order
    load_case("code_short_r7", 1'b0);
    configure_all();
    cfg_write(Cell, 32'h0000_0103);
    $readmemh({case_dir, "/cw_cells.hex"}, u_framer_a.expected);
    $readmemh({case_dir, "/cw_cells.hex"}, u_framer_b.expected);
    by_codeword = 1'b1;
    ti_rows = 1;

    start_block(8, 8, 0);
    want_a = channel_cells(0, 1);
    want_b = channel_cells(1, 1);
    u_framer_a.cap = want_a + 1;
    u_framer_b.cap = want_b - 1;
    stream_from(0);
    beat_end = frame_beat_end(1);
    while (frames_taken < 1) @(negedge core_clk);
    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);

    // B holds back its last cell until A has asked past its own
    cfg_read(Status, status);
    while (!(u_framer_a.count == want_a && u_framer_a.pending) && state_of(status) != Stopped)
      cfg_read(Status, status);
    u_framer_b.cap = want_b;
    wait_state(Stopped, 500.0);
    block_stopped = 1'b1;
    stream_off();
    note($sformatf("STOPPED with %0d cells on A and %0d on B", u_framer_a.count, u_framer_b.count));
    if (u_framer_a.count != want_a || u_framer_b.count != want_b)
      miss($sformatf("STOPPED with %0d of %0d cells answered on A and %0d of %0d on B",
                     u_framer_a.count, want_a, u_framer_b.count, want_b));
    if (!u_framer_a.pending) fail("A has no request pending in STOPPED");
    expect_late(LateNone, "STATUS after the first DRAIN");

    // B asks in STOPPED, and the next code is written with both requests pending
    repeat (20) @(posedge fb_clk);
    u_framer_b.cap = want_b + 1;
    repeat (20) @(posedge fb_clk);
    if (!u_framer_b.pending) fail("B did not ask in STOPPED");
    load_case("drift", 1'b1);
    configure_all();

    // three frames, the first answers being the requests from before START
    framers_halt();
    start_time = $realtime;
    start_block(8, 8, 0);
    want_a = channel_cells(0, 3);
    want_b = channel_cells(1, 3);
    u_framer_a.cap = want_a;
    u_framer_b.cap = want_b;
    stream_from(0);
    beat_end = frame_beat_end(3);
    deadline = start_time + 500000.0;
    while ((u_framer_a.count == 0 || u_framer_b.count == 0) && $realtime < deadline) @(negedge core_clk);
    if (u_framer_a.count == 0) miss("A's request from DRAIN is not answered 500 us after START");
    if (u_framer_b.count == 0) miss("B's request from STOPPED is not answered 500 us after START");
    if (u_framer_a.count == 0 || u_framer_b.count == 0) return;
    note($sformatf("requests from before START answered %0.1f ns (A) and %0.1f ns (B) after it",
                   answer_time_a - start_time, answer_time_b - start_time));
    wait_cells(want_a, want_b, 1000.0, "three frames after START");
    stop_block(3, 200.0);
    stream_off();
    if (u_framer_a.pending || u_framer_b.pending) fail("a request is left pending after the last cell");
    check_frames_register(0);
    expect_late(LateNone, "STATUS after the second DRAIN");
  endtask

  // NUC writes racing a CELL reset, DRAIN mid-frame, and enable set again within DRAIN
  real nuc_write_ns = 100.0;

  task automatic nuc_race(input int point, input int attempt);
    real step;
    logic [1:0] resp;
    logic [31:0] value;
    logic [31:0] address;
    real offset;
    value = setup_mem[setup_lines - 64 + point][31:0];
    cfg_write(NucAddr, point);

    // The first attempt writes 80 ns into the reset, when the loader is surely
    // held. The others reset at later and later cycles of the handshake.
    step = nuc_write_ns / 6.0;
    offset = attempt == 0 ? -80.0 : (attempt - 1 + random_fraction()) * step;
    fork
      begin
        if (offset < 0.0) begin
          cell_rst_n = 1'b0;
          wait_ns(ResetLength);
          cell_rst_n = 1'b1;
        end else begin
          cfg_drive_point();
          wait_ns(offset);
          cell_rst_n = 1'b0;
          wait_ns(ResetLength);
          cell_rst_n = 1'b1;
        end
      end
      begin
        if (offset < 0.0) wait_ns(-offset);
        cfg_write_resp(NucData, value, resp);
      end
    join

    cfg_read(NucAddr, address);
    if (attempt == 0 && resp != Slverr) fail($sformatf("NUC write started in a CELL reset answered %0d", resp));
    if (resp == Slverr && address[5:0] != point[5:0]) fail("NUC_ADDR moved after a refused NUC write");
    if (resp == Okay && address[5:0] != point[5:0] + 6'd1) fail("NUC_ADDR did not move after a NUC write");
    if (resp != Okay && resp != Slverr) fail($sformatf("NUC write answered %0d", resp));
    note($sformatf("NUC write %0d with a CELL reset %0.1f ns after it answered %0d", attempt, offset, resp));

    // the next writes start from a matched handshake
    wait_ns(100.0);
    cfg_write(NucAddr, point);
    cfg_write(NucData, value);
    cfg_write(NucData, setup_mem[setup_lines - 64 + point + 1][31:0]);
    cfg_expect(NucAddr, 32'h3F, point + 2, "NUC_ADDR after two writes");
  endtask

  task automatic test_nuc_drain();
    int point;
    int cut;
    logic [31:0] status;
    watchdog_us = 3000.0;
    power_on(250.0);
    load_case("nuc_drain", 1'b0);
    configure_all();

    // spoil two points, then write them back racing CELL resets
    point = 1 + random_below(60);
    cfg_write(NucAddr, point);
    cfg_drive_point();
    nuc_write_ns = $realtime;
    cfg_write(NucData, 32'h0);
    nuc_write_ns = $realtime - nuc_write_ns;
    cfg_write(NucData, 32'h0);
    note($sformatf("a NUC write takes %0.1f ns", nuc_write_ns));
    for (int attempt = 0; attempt < 8; attempt++) nuc_race(point, attempt);
    cfg_expect(Status, 32'hFFFF_0003, 32'h0, "STATUS after the NUC races");

    // DRAIN from the middle of frame 2
    start_block(2, 2, 0);
    cut = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (frame_mem[beat][36] && cut == 0) cut = beat + 1;
    end
    cut = cut + (cut / 3) + random_below(cut / 3);
    stream_from(0);
    while (beats_taken < cut) @(negedge core_clk);
    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);
    close_after_frame = 1'b1;
    if (frames_taken != 1) fail("the cut is not in the second frame");
    wait_state(Stopped, 1000.0);
    wait_ns(100.0);
    framers_halt();
    block_stopped = 1'b1;
    if (frames_taken != 2) fail($sformatf("%0d frames were taken in DRAIN from the middle of frame 2", frames_taken));
    check_delivered(2);
    repeat (200) @(negedge core_clk);
    tready_closed = 1'b0;
    stream_off();
    check_frames_register(0);

    // enable cleared and set again within DRAIN
    start_block(2, 2, 0);
    stream_from(0);
    stop_after_frame = 1'b1;
    wait_cells(cw_cells / 4, cw_cells / 4, 500.0, "before the second DRAIN");
    u_framer_a.cap = channel_cells(0, 1);
    u_framer_b.cap = channel_cells(1, 1);
    framers_hold_check(1'b0);
    cfg_write(Ctrl, 32'h0);
    cfg_write(Ctrl, 32'h1);
    cfg_read(Status, status);
    if (state_of(status) != Drain) fail($sformatf("state %0d after CTRL.enable was cleared and set", state_of(status)));
    while (state_of(status) == Drain) cfg_read(Status, status);
    if (frames_taken != 3) fail($sformatf("%0d frames taken, expected 3", frames_taken));
    check_delivered(1);
    wait_state(Run, 200.0);
    framers_halt();
    framers_follow(0);
    framers_hold_check(1'b1);
    framers_run(2, 2);
    stream_from(0);
    wait_cells(cells_a, cells_b, 1000.0, "after the DRAIN with enable set again");
    stop_block(case_frames, 200.0);
    stream_off();
    check_frames_register(0);
  endtask

  // 120 rows, with 7,140 fill cells per channel before data from every row
  bit gap_wobble = 1'b0;

  task automatic test_deep_interleaver();
    watchdog_us = 3000.0;
    power_on(250.0);

    // Every cell path through the interleaver has the same cycle parity, so
    // steady framers revisit a row after an even number of cycles. Framer
    // gaps that change now and then make that count odd at times.
    gap_wobble = 1'b1;
    fork
      while (gap_wobble) begin
        repeat (20 + random_below(100)) @(posedge fa_clk);
        if (gap_wobble) begin
          u_framer_a.gap = 2 + random_below(8);
          u_framer_b.gap = 2 + random_below(8);
        end
      end
    join_none
    run_case("ti_deep", 2, 2, 1500.0);
    gap_wobble = 1'b0;
  endtask

  // test mode with scan_en low, every clock root on scan_clk
  task automatic test_test_mode();
    logic [31:0] status;
    logic [1:0] resp;
    real fall;
    real took_ns;
    int reads;
    watchdog_us = 3000.0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    power_on(ResetLength);
    follow_scan = 1'b1;
    check_cell_period(ScanPeriod);

    // NUC writes are answered from the CELL loader on scan_clk
    load_case("reset_func6", 1'b1);
    configure(0, setup_lines - 3);
    cfg_drive_point();
    took_ns = $realtime;
    cfg_write_resp(NucData, setup_mem[setup_lines - 2][31:0], resp);
    took_ns = $realtime - took_ns;
    if (resp != Okay) fail($sformatf("NUC write in test mode answered %0d", resp));
    cfg_write(NucData, setup_mem[setup_lines - 1][31:0]);
    cfg_expect(NucAddr, 32'h3F, 32'h0, "NUC_ADDR after 64 points in test mode");
    note($sformatf("a NUC write takes %0.1f ns in test mode", took_ns));

    // one codeword against the model
    start_block(2, 2, 0);
    u_framer_a.cap = channel_cells(0, 1);
    u_framer_b.cap = channel_cells(1, 1);
    stream_from(0);
    stop_after_frame = 1'b1;
    wait_cells(channel_cells(0, 1), channel_cells(1, 1), 1000.0, "codeword 0 in test mode");
    repeat (20) @(posedge scan_clk);
    framers_halt();
    cfg_expect(Status, 32'h13, 32'h12, "STATUS after codeword 0 in test mode");

    // The CELL port reset reaches the answer stage without a scan_clk edge,
    // and the sequencer never sees it, so STATUS stays in RUN.
    @(posedge scan_clk);
    wait_ns(10.0);
    if ({fa_q, fa_i} == 24'h0 || {fb_q, fb_i} == 24'h0) fail("no cell is held to show the CELL port reset");
    fall = $realtime;
    cell_rst_n = 1'b0;
    wait_ns(2.0);
    if ({fa_q, fa_i, fb_q, fb_i} != 48'h0) fail("the CELL port reset did not clear the answers before a scan_clk edge");
    reads = 0;
    fork
      begin
        wait_ns(ResetLength - 2.0);
        cell_rst_n = 1'b1;
      end
      while ($realtime < fall + 4.0 * ResetLength) begin
        cfg_read(Status, status);
        reads++;
        if (state_of(status) != Run || !status[4])
          fail($sformatf("STATUS %08h after a CELL reset pulse in test mode, expected RUN", status));
      end
    join
    note($sformatf("STATUS read %0d times in RUN across a CELL reset pulse", reads));

    // the CORE port reset clears and releases the register port on its own
    @(posedge scan_clk);
    wait_ns(10.0);
    if (!(axil_awready && axil_wready && axil_arready)) fail("the register port is not idle before the CORE reset");
    core_rst_n = 1'b0;
    wait_ns(2.0);
    if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid || bb_tready)
      fail("the CORE port reset did not clear the ports before a scan_clk edge");
    block_stopped = 1'b1;
    stream_off();
    wait_ns(ResetLength);
    @(posedge scan_clk);
    wait_ns(10.0);
    core_rst_n = 1'b1;
    @(posedge scan_clk);
    wait_ns(2.0);
    if (!(axil_awready && axil_wready && axil_arready))
      fail("the register port is not ready at the first scan_clk edge after the CORE reset");
    cfg_expect(Status, 32'h3, Stopped, "STATUS after a CORE reset in test mode");
    cfg_expect(Ctrl, 32'hFFFF_FFFF, 32'h0, "CTRL after a CORE reset in test mode");
    cfg_expect(Rate, 32'h1, 32'h1, "RATE after a CORE reset in test mode");
    check_cell_period(ScanPeriod);
    follow_scan = 1'b0;
  endtask

  // NUC points across a CELL reset
  //
  // After an odd number of NUC writes, a CELL reset in STOPPED must leave
  // every point as written. Every point is then checked through the cells.
  task automatic test_nuc_keep();
    int point;
    watchdog_us = 3000.0;
    power_on(250.0);
    expect_late(LateNone, "STATUS after reset");
    load_case("code_short_r5", 1'b0);
    configure_all();
    point = 5;
    cfg_write(NucAddr, point);
    cfg_write(NucData, setup_mem[setup_lines - 64 + point][31:0]);
    note("one point rewritten with its own value, CELL reset in STOPPED");
    cell_rst_n = 1'b0;
    wait_ns(ResetLength);
    cell_rst_n = 1'b1;
    wait_ns(500.0);

    // B asks back to back after its first answers, A at the rated rate
    start_block(8, 8, 0);
    hold_last_cells(case_frames);
    stream_from(0);
    wait_cells(0, 16, 500.0, "first answers on B");
    u_framer_b.gap = 2;
    wait_cells(0, cells_b / 2, 1000.0, "B asking back to back");
    expect_late(LateB, "STATUS with B asking back to back");
    stop_window(case_frames, 1500.0, LateB);
    stream_off();

    // The next start clears the flag. The first answers wait for the stream
    // and the second ones come from a ready cell, and neither may set a flag.
    start_block(8, 8, 0);
    expect_late(LateNone, "STATUS after the next start");
    u_framer_a.cap = 1;
    u_framer_b.cap = 1;
    stream_from(0);
    stop_after_frame = 1'b1;
    wait_cells(1, 1, 500.0, "first answers after the next start");
    repeat (16) @(posedge fa_clk);
    u_framer_a.cap = cells_a;
    u_framer_b.cap = cells_b;
    wait_cells(16, 16, 500.0, "answers after the pause");
    expect_late(LateNone, "STATUS after the first answers");

    // then A asks back to back
    u_framer_a.gap = 2;
    wait_cells(channel_cells(0, 1), channel_cells(1, 1), 1000.0, "codeword 0 with A asking back to back");
    expect_late(LateA, "STATUS with A asking back to back");
    stop_block(1, 200.0);
    stream_off();
    expect_late(LateA, "STATUS in STOPPED");

    // a CELL reset in STOPPED clears it
    cell_rst_n = 1'b0;
    wait_ns(ResetLength);
    cell_rst_n = 1'b1;
    framers_drop();
    wait_ns(500.0);
    expect_late(LateNone, "STATUS after a CELL reset in STOPPED");
  endtask

  // reset kinds of the NUC sweep
  localparam int NoReset = 0;
  localparam int CoreReset = 1;
  localparam int CellReset = 2;
  localparam int BothResets = 3;

  function automatic string reset_name(input int kind);
    case (kind)
      CoreReset: return "CORE";
      CellReset: return "CELL";
      BothResets: return "CORE and CELL";
      default: return "no";
    endcase
  endfunction

  // the case again from STOPPED, every cell against the model
  // Both framers ask back to back on two interleaver rows, so both flags are
  // set, and the resets of the next sweep must clear them.
  task automatic check_nuc_cells(input string what);
    start_block(2, 2, 0);
    stream_from(0);
    wait_cells(cells_a, cells_b, 1500.0, what);
    stop_block(case_frames, 200.0);
    stream_off();
    expect_late(LateBoth, {"STATUS after ", what});
  endtask

  // reset pulse falling in core_clk cycle offset after the edge that takes a write
  bit nuc_pulse_done = 1'b0;
  real nuc_release = 0.0;

  task automatic nuc_pulse(input int kind, input int offset);
    @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    wait_ns(random_fraction() * core_period);
    if (kind != CellReset) core_rst_n = 1'b0;
    if (kind != CoreReset) cell_rst_n = 1'b0;
    wait_ns(ResetLength);
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    nuc_release = $realtime;
    nuc_pulse_done = 1'b1;
  endtask

  // A NUC_DATA write of the point's own value from the case, so that the
  // cells show a write that lands on another point or carries other data,
  // whether the reset let the write through or not.
  task automatic nuc_write_pulsed(input int point, input int kind, input int offset,
                                  output bit answered, output logic [1:0] resp, output int cycles);
    real accept;
    bit aw_done;
    bit w_done;
    int waited;
    cfg_write(NucAddr, point);

    // address and data together, response ready from the start
    cfg_drive_point();
    axil_awaddr = NucData;
    axil_wdata = setup_mem[setup_lines - 64 + point][31:0];
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    nuc_pulse_done = kind == NoReset;
    while (!(aw_done && w_done)) begin
      cfg_sample_point();
      if (axil_awvalid && axil_awready) aw_done = 1'b1;
      if (axil_wvalid && axil_wready) w_done = 1'b1;
      if (axil_bvalid) fail("write response before the NUC write was taken");
      if (aw_done && w_done && kind != NoReset) begin
        fork
          nuc_pulse(kind, offset);
        join_none
      end
      @(posedge core_clk);
      accept = $realtime;
      @(negedge core_clk);
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      waited++;
      if (waited > cfg_timeout) fail("NUC write not taken");
    end

    // a CORE reset drops the response
    answered = 1'b0;
    resp = Okay;
    cycles = 0;
    while (!answered && !(kind != NoReset && nuc_pulse_done && $realtime > nuc_release + 40.0 * core_period)) begin
      cfg_sample_point();
      if (axil_bvalid && axil_bready) begin
        answered = 1'b1;
        resp = axil_bresp;
        cycles = int'(($realtime - accept) / core_period + 0.5);
      end
      if (kind == NoReset && $realtime > accept + cfg_timeout * core_period) fail("NUC write not answered");
    end
    cfg_update_point();
    axil_bready = 1'b0;
    wait (nuc_pulse_done);
  endtask

  // one reset kind in every cycle from the write to past its answer, a new point each time
  task automatic nuc_reset_sweep(input int kind, input int last_offset, input int first_point, inout int step);
    int point;
    int cycles;
    int answers [3];
    bit answered;
    logic [1:0] resp;
    answers = '{0, 0, 0};
    for (int offset = 0; offset <= last_offset; offset++) begin
      point = (first_point + 37 * step) % 64;
      step++;
      nuc_write_pulsed(point, kind, offset, answered, resp, cycles);
      if (answered && resp != Okay && resp != Slverr) fail($sformatf("NUC write answered %0d", resp));
      answers[!answered ? 2 : resp == Okay ? 0 : 1]++;
      wait_ns(ResetLength);

      // a CELL reset keeps the configuration, a CORE reset needs CODE and CELL again and both need RATE
      if (kind == CellReset) begin
        if (!answered) fail($sformatf("NUC write with a CELL reset in cycle %0d was not answered", offset));
        cfg_expect(NucAddr, 32'h3F, resp == Okay ? (point + 1) % 64 : point,
                   $sformatf("NUC_ADDR after a NUC write answered %0d", resp));
      end else begin
        cfg_expect(NucAddr, 32'h3F, 32'h0, "NUC_ADDR after a CORE reset");
        cfg_expect(Rate, 32'h1, kind == BothResets ? 32'h0 : case_rate_mode, "RATE after a CORE reset");
        configure(kind == BothResets ? 0 : 1, 2);
      end
      cfg_expect(Status, 32'hC3, Stopped, "STATUS after a reset in a NUC write");
    end
    note($sformatf("%s reset in core_clk cycles 0 to %0d of a NUC write: %0d answered OKAY, %0d SLVERR, %0d cut",
                   reset_name(kind), last_offset, answers[0], answers[1], answers[2]));
  endtask

  // NUC points across a CORE reset
  //
  // The CORE reset reaches cfg_regs two core_clk edges after the fall and
  // the loader three CELL edges after it. The fall is placed so that both
  // core_clk edges come before the next CELL edge, where a request cleared by
  // the CORE reset would reach the loader ahead of its own reset. The case
  // runs in FUNC8, so the CELL edges are those of smp8_clk.
  //
  // Each reset kind is then pulsed in every core_clk cycle of a NUC write
  // until a few cycles after its answer, and the cells are checked after
  // every kind.
  task automatic test_nuc_core_reset();
    int point;
    real cell_edge;
    int transfer;
    int cycles;
    int step;
    int first_point;
    bit answered;
    logic [1:0] resp;
    int kinds [3] = '{CoreReset, CellReset, BothResets};
    watchdog_us = 3000.0;
    power_on(250.0);
    load_case("code_short_r5", 1'b0);
    configure_all();
    point = 5;
    cfg_write(NucAddr, point);
    cfg_write(NucData, setup_mem[setup_lines - 64 + point][31:0]);
    note("one point rewritten with its own value, CORE reset in STOPPED");

    // reset just ahead of the loader
    do begin
      @(posedge smp8_clk);
      cell_edge = $realtime;
      @(posedge core_clk);
    end while ($realtime - cell_edge < Smp8Period - core_period + 0.5);
    wait_ns(core_period - 0.3);
    core_rst_n = 1'b0;
    wait_ns(ResetLength);
    core_rst_n = 1'b1;
    wait_ns(500.0);
    frames_taken = 0;

    // CODE, CELL and NUC_ADDR back at 0, RATE and both tables kept
    cfg_expect(NucAddr, 32'hFFFF_FFFF, 32'h0, "NUC_ADDR after a CORE reset");
    cfg_expect(Code, 32'hFFFF_FFFF, 32'h0, "CODE after a CORE reset");
    cfg_expect(Cell, 32'hFFFF_FFFF, 32'h0, "CELL after a CORE reset");
    cfg_expect(Rate, 32'h1, case_rate_mode, "RATE after a CORE reset");
    configure(1, 2);
    check_nuc_cells("nuc_core_reset");

    // reset sweep over the NUC transfer
    transfer = 0;
    for (int write = 0; write < 4; write++) begin
      nuc_write_pulsed(random_below(64), NoReset, 0, answered, resp, cycles);
      if (resp != Okay) fail($sformatf("NUC write without a reset answered %0d", resp));
      if (cycles > transfer) transfer = cycles;
    end
    note($sformatf("a NUC write is answered at most %0d core_clk cycles after it is taken", transfer));
    step = 0;
    first_point = random_below(64);
    foreach (kinds[k]) begin
      nuc_reset_sweep(kinds[k], transfer + 4, first_point, step);
      check_nuc_cells($sformatf("NUC points after the %s reset sweep", reset_name(kinds[k])));
    end
  endtask


endmodule
