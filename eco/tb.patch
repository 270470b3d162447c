--- a/tb/bicm_tb.sv
+++ b/tb/bicm_tb.sv
@@ -350,6 +350,20 @@
     if (tready_closed && bb_tready) fail("bb_tready after the last frame of DRAIN");
   end
 
+  // last answers, sampled where the framers take them
+  real answer_time_a = -1.0;
+  real answer_time_b = -1.0;
+
+  always @(negedge fa_clk) if (fa_ack) answer_time_a = $realtime;
+  always @(negedge fb_clk) if (fb_ack) answer_time_b = $realtime;
+
+  // the last CORE edge and the next CFG edge, for placing a write
+  real core_rise = 0.0;
+  real cfg_rise = 0.0;
+
+  always @(posedge core_clk) core_rise = $realtime;
+  always @(negedge core_clk) if (cfg_phase) cfg_rise = $realtime + core_period / 2.0;
+
   // In test mode every root carries scan_clk, so the stream and the
   // AXI4-Lite master follow scan_clk instead of core_clk.
   logic port_clk;
@@ -414,6 +428,8 @@
   int ready_delay = 0;
   real last_aw_time = 0.0;
   real last_w_time = 0.0;
+  real bvalid_time = 0.0;
+  real rvalid_time = 0.0;
 
   task automatic cfg_drive_point();
     if (test_mode) begin
@@ -451,6 +467,8 @@
     bit b_fire;
     bit ar_fire;
     bit r_fire;
+    bit b_seen;
+    bit r_seen;
     int b_wait;
     int r_wait;
     int cycles;
@@ -460,6 +478,8 @@
     b_done = !do_write;
     ar_done = !do_read;
     r_done = !do_read;
+    b_seen = 1'b0;
+    r_seen = 1'b0;
     b_wait = ready_delay > 0 ? random_below(ready_delay + 1) : 0;
     r_wait = ready_delay > 0 ? random_below(ready_delay + 1) : 0;
     cycles = 0;
@@ -491,6 +511,10 @@
       end
       if (aw_fire) last_aw_time = $realtime;
       if (w_fire) last_w_time = $realtime;
+      if (axil_bvalid && !b_done && !b_seen) bvalid_time = $realtime;
+      if (axil_rvalid && !r_done && !r_seen) rvalid_time = $realtime;
+      b_seen = b_seen || axil_bvalid;
+      r_seen = r_seen || axil_rvalid;
 
       cfg_update_point();
       if (aw_fire) begin
@@ -564,6 +588,34 @@
     return int'(status[1:0]);
   endfunction
 
+  // late flags, STATUS bits 6 (A) and 7 (B)
+  localparam logic [31:0] LateMask = 32'h0000_00C0;
+  localparam int LateNone = 0;
+  localparam int LateA = 1;
+  localparam int LateB = 2;
+  localparam int LateBoth = 3;
+  localparam int LateAny = -1;
+
+  function automatic int late_of(input logic [31:0] status);
+    return int'(status[7:6]);
+  endfunction
+
+  function automatic string late_name(input int late);
+    case (late)
+      LateNone: return "neither flag";
+      LateA: return "late_a alone";
+      LateB: return "late_b alone";
+      default: return "both flags";
+    endcase
+  endfunction
+
+  task automatic expect_late(input int late, input string what);
+    logic [31:0] status;
+    cfg_read(Status, status);
+    if (late_of(status) != late)
+      fail($sformatf("%s: STATUS %08h shows %s, expected %s", what, status, late_name(late_of(status)), late_name(late)));
+  endtask
+
   task automatic wait_state(input int state, input real limit_us);
     logic [31:0] status;
     real deadline;
@@ -682,16 +734,17 @@
     if (frames > 0) check_delivered(frames);
   endtask
 
+  // cells a channel receives from the given frames of the case
+  function automatic int delivered(input int channel, input int frames);
+    if (!by_codeword && frames == case_frames) return channel == 0 ? cells_a : cells_b;
+    return channel_cells(channel, frames);
+  endfunction
+
   task automatic check_delivered(input int frames);
     int want_a;
     int want_b;
-    if (by_codeword) begin
-      want_a = channel_cells(0, frames);
-      want_b = channel_cells(1, frames);
-    end else begin
-      want_a = frames == case_frames ? cells_a : channel_cells(0, frames);
-      want_b = frames == case_frames ? cells_b : channel_cells(1, frames);
-    end
+    want_a = delivered(0, frames);
+    want_b = delivered(1, frames);
     if (u_framer_a.count < want_a - HeldCells || u_framer_a.count > want_a ||
         u_framer_b.count < want_b - HeldCells || u_framer_b.count > want_b)
       fail($sformatf("%0d frames gave %0d cells on A and %0d on B, expected %0d and %0d less at most %0d held",
@@ -699,6 +752,155 @@
     note($sformatf("stopped with %0d cells held on A and %0d on B", want_a - u_framer_a.count, want_b - u_framer_b.count));
   endtask
 
+  // A stops one cell short of the given frames and B two short, so that each
+  // interleaver holds a ready cell and B's FIFO holds the last one.
+  task automatic hold_last_cells(input int frames);
+    u_framer_a.cap = delivered(0, frames) - 1;
+    u_framer_b.cap = delivered(1, frames) - 2;
+  endtask
+
+  // DRAIN into STOPPED with a CELL write inside the hold delay
+  //
+  // B's last answer takes the last cell out of its FIFO on the next CELL edge.
+  // A sequencer that raised the hold and entered STOPPED together would do so
+  // on the third CORE edge after that pop, once the empty flag has passed its
+  // synchronizer, and the CELL datapath would stop on the third CELL edge
+  // after it. The first CELL write is placed on the first CFG edge from that
+  // CORE edge, and A asks for its held cell so that the answer comes on the
+  // next CELL edge. Writes then go back to back, each with a STATUS read,
+  // until one is taken. From the first write taken or the first read of
+  // STOPPED, neither framer may be answered until the next START, while both
+  // keep asking. A write or read takes effect on the CFG edge that raises its
+  // response, 1.5 core cycles ahead of the sample point that first sees it,
+  // and on an idle port that edge comes 3.5 core cycles after the drive point.
+  task automatic stop_window(input int frames, input real limit_us, input int late);
+    int want_a;
+    int want_b;
+    int attempts;
+    int drain_reads;
+    bit accepted;
+    logic [31:0] cell_config;
+    logic [31:0] status;
+    logic [1:0] resp;
+    real cell_period;
+    real last_pop;
+    real stop_edge;
+    real write_edge;
+    real answer_edge;
+    real ready_answer;
+    real closed;
+    string closed_by;
+    real deadline;
+
+    want_a = delivered(0, frames);
+    want_b = delivered(1, frames);
+    cell_period = case_rate_mode[0] ? Smp6Period : Smp8Period;
+    if (u_framer_a.cap != want_a - 1 || u_framer_b.cap != want_b - 2)
+      fail("the framers do not hold back their last cells");
+    wait_cells(want_a - 16, want_b - 16, limit_us, "cells ahead of the STOPPED window");
+    cfg_read(Cell, cell_config);
+    framers_hold_check(1'b0);
+    cfg_write(Ctrl, 32'h0);
+
+    deadline = $realtime + limit_us * 1000.0;
+    while (u_framer_a.count < want_a - 1 || u_framer_b.count < want_b - 2) begin
+      @(posedge fa_clk);
+      if ($realtime > deadline)
+        fail($sformatf("DRAIN: channel A has %0d of %0d cells, channel B %0d of %0d", u_framer_a.count,
+                       want_a - 1, u_framer_b.count, want_b - 2));
+    end
+    repeat (16) @(posedge fa_clk);
+
+    // edges of the window
+    @(posedge fb_clk);
+    u_framer_b.cap = want_b + 1;
+    last_pop = $realtime + 2.0 * cell_period;
+    stop_edge = core_rise;
+    while (stop_edge < last_pop + 0.01) stop_edge += core_period;
+    stop_edge += 2.0 * core_period;
+    write_edge = cfg_rise;
+    while (write_edge < stop_edge - 0.01) write_edge += 2.0 * core_period;
+    answer_edge = last_pop;
+    while (answer_edge < write_edge + 0.01) answer_edge += cell_period;
+    if (write_edge - 4.0 * core_period < $realtime) fail("no time left to place the CELL write");
+
+    accepted = 1'b0;
+    closed = -1.0;
+    closed_by = "";
+    attempts = 0;
+    drain_reads = 0;
+    ready_answer = -1.0;
+    fork
+      begin
+        wait_ns(answer_edge - cell_period + 1.0 - $realtime);
+        u_framer_a.cap = want_a + 1;
+      end
+      begin
+        wait (u_framer_b.count == want_b - 1);
+        wait_ns(0.1);
+        ready_answer = answer_time_b;
+      end
+      begin
+        wait_ns(write_edge - 4.0 * core_period + 0.5 - $realtime);
+        while (!accepted) begin
+          axil_access(1'b1, Cell, cell_config, 4'hF, 0, 1'b1, Status, resp, status);
+          attempts++;
+          if (attempts == 1 && (bvalid_time - 1.5 * core_period < write_edge - 0.05 ||
+                                bvalid_time - 1.5 * core_period > write_edge + 0.05))
+            fail($sformatf("the first CELL write took effect at %0.3f ns, placed at %0.3f ns",
+                           bvalid_time - 1.5 * core_period, write_edge));
+          if (resp == Okay) begin
+            if (state_of(status) != Stopped)
+              fail($sformatf("CELL write taken with STATUS %08h after it", status));
+            accepted = 1'b1;
+            if (closed < 0.0) begin
+              closed = bvalid_time - 1.5 * core_period;
+              closed_by = "the CELL write was taken";
+            end
+          end else if (resp != Slverr) begin
+            fail($sformatf("CELL write in DRAIN answered %0d", resp));
+          end else if (state_of(status) == Drain) begin
+            drain_reads++;
+          end else if (state_of(status) == Stopped) begin
+            if (closed < 0.0) begin
+              closed = rvalid_time - 1.5 * core_period;
+              closed_by = "STATUS read STOPPED";
+            end
+          end else begin
+            fail($sformatf("STATUS %08h after a refused CELL write in DRAIN", status));
+          end
+          if (late != LateAny && late_of(status) != late)
+            fail($sformatf("STATUS %08h in %s shows %s, expected %s", status, state_of(status) == Stopped ? "STOPPED" : "DRAIN",
+                           late_name(late_of(status)), late_name(late)));
+          if (closed >= 0.0 && answer_time_a > closed)
+            fail($sformatf("framer A answered %0.1f ns after %s", answer_time_a - closed, closed_by));
+          if (closed >= 0.0 && answer_time_b > closed)
+            fail($sformatf("framer B answered %0.1f ns after %s", answer_time_b - closed, closed_by));
+          if ($realtime > deadline) fail($sformatf("no CELL write taken in %0d attempts", attempts));
+        end
+      end
+    join
+    block_stopped = 1'b1;
+    note($sformatf("CELL write taken at attempt %0d after %0d reads of DRAIN, A answered %0.1f ns ahead of it",
+                   attempts, drain_reads, closed - answer_time_a));
+
+    // both were answered as placed, or the window proved nothing
+    if (ready_answer < last_pop - 0.5 * cell_period - 0.05 || ready_answer > last_pop - 0.5 * cell_period + 0.05)
+      fail($sformatf("B's last ready cell was answered at %0.3f ns, expected at %0.3f ns", ready_answer,
+                     last_pop - 0.5 * cell_period));
+    if (u_framer_a.count != want_a) fail("A's held cell was not answered in DRAIN");
+    if (late != LateAny && drain_reads == 0) fail("no STATUS read in DRAIN ahead of the CELL write");
+
+    // the framers keep asking through the hold delay and beyond
+    repeat (8) begin
+      u_framer_a.drop();
+      u_framer_b.drop();
+      repeat (8) @(posedge fa_clk);
+    end
+    framers_drop();
+    check_delivered(frames);
+  endtask
+
   task automatic check_frames_register(input int length_errors);
     logic [31:0] status;
     cfg_expect(Frames, 32'hFFFF_FFFF, frames_taken, "FRAMES");
@@ -781,6 +983,7 @@
     workload_phase("workload_func8", starved, worst, interval);
     workload_phase("workload_func6", starved, worst, interval);
     check_frames_register(0);
+    expect_late(LateNone, "STATUS after the workload");
 
     $display("FIGURE starved_requests %0d", starved);
     $display("FIGURE cell_interval_cycles %0.2f", interval);
@@ -790,6 +993,12 @@
     if (worst > 5) fail($sformatf("worst request latency %0d cycles, over 5", worst));
   endtask
 
+  // the framers ask at the rated rate, so no answer may be late
+  task automatic code_case(input string name);
+    run_case(name, 8, 8, 1500.0);
+    expect_late(LateNone, {"STATUS after ", name});
+  endtask
+
   // every code rate and modulation against the model
   task automatic test_codes();
     watchdog_us = 4000.0;
@@ -797,19 +1006,19 @@
     stream_gaps = 10;
     ready_delay = 2;
 
-    run_case("code_long_b", 2, 2, 1500.0);
+    code_case("code_long_b");
     check_frames_register(0);
 
     // frames 1 to 3 are short, long and with a wrong last tkeep
-    run_case("code_short_r0", 2, 3, 1500.0);
+    code_case("code_short_r0");
     check_frames_register(3);
 
-    run_case("code_short_r1", 3, 2, 1500.0);
-    run_case("code_short_r3", 2, 2, 1500.0);
-    run_case("code_short_r4", 2, 3, 1500.0);
-    run_case("code_short_r5", 3, 2, 1500.0);
-    run_case("code_short_r6", 2, 2, 1500.0);
-    run_case("code_short_r7", 2, 2, 1500.0);
+    code_case("code_short_r1");
+    code_case("code_short_r3");
+    code_case("code_short_r4");
+    code_case("code_short_r5");
+    code_case("code_short_r6");
+    code_case("code_short_r7");
     check_frames_register(3);
   endtask
 
@@ -1081,6 +1290,7 @@
     cfg_expect(Frames, 32'hFFFF_FFFF, 32'h0, "FRAMES after a CORE reset");
     cfg_expect(Ctrl, 32'hFFFF_FFFF, 32'h0, "CTRL after a CORE reset");
     cfg_expect(Rate, 32'h1, with_cell ? 32'h0 : 32'h1, "RATE after a CORE reset");
+    expect_late(LateNone, "STATUS after a CORE reset");
     note($sformatf("%s reset from %0.3f to %0.3f ns, waiting write taken %0.1f ns after it",
                    with_cell ? "both" : "core", fall, rise, last_aw_time - rise));
   endtask
@@ -1128,7 +1338,7 @@
     // from the random start that +verilator+rand+reset gives
     power_on(ResetLength);
     cfg_expect(Rate, 32'hFFFF_FFFF, 32'h0, "RATE after both resets");
-    cfg_expect(Status, 32'hFFFF_0003, 32'h0, "STATUS after both resets");
+    cfg_expect(Status, 32'hFFFF_00C3, 32'h0, "STATUS after both resets");
     restart_count = 0;
 
     load_case("reset_func6", 1'b1);
@@ -1196,10 +1406,10 @@
     load_case(name, 1'b0);
     configure_all();
     start_block(3, 3, 0);
+    hold_last_cells(case_frames);
     check_cell_period(period);
     stream_from(0);
-    wait_cells(cells_a - HeldCells, cells_b - HeldCells, 1000.0, name);
-    stop_block(case_frames, 200.0);
+    stop_window(case_frames, 1000.0, LateAny);
     stream_off();
   endtask
 
@@ -1236,8 +1446,12 @@
     // A is left asking for the cell of codeword 2, which comes once B frees codeword 0
     wait_still(pair, 0, "A alone");
     if (!u_framer_a.pending) fail("A stopped without a pending request");
+    expect_late(LateNone, "STATUS with A waiting on the store");
+
+    // each waiting request is answered late, so its channel's flag is set
     framers_run(0, 2);
     wait_still(pair + 1, 2 * pair, "B alone");
+    expect_late(LateA, "STATUS with B waiting on the store");
     framers_run(2, 5);
     wait_cells(3 * pair, 3 * pair, 1000.0, "both");
     repeat (500) @(posedge fa_clk);
@@ -1247,6 +1461,7 @@
     stop_block(0, 200.0);
     stream_off();
     check_frames_register(0);
+    expect_late(LateBoth, "STATUS after the drift");
   endtask
 
   // NUC writes racing a CELL reset, DRAIN mid-frame, and enable set again within DRAIN
@@ -1490,6 +1705,7 @@
     int point;
     watchdog_us = 3000.0;
     power_on(250.0);
+    expect_late(LateNone, "STATUS after reset");
     load_case("code_short_r5", 1'b0);
     configure_all();
     point = 5;
@@ -1500,11 +1716,47 @@
     wait_ns(ResetLength);
     cell_rst_n = 1'b1;
     wait_ns(500.0);
-    start_block(2, 2, 0);
+
+    // B asks back to back after its first answers, A at the rated rate
+    start_block(8, 8, 0);
+    hold_last_cells(case_frames);
     stream_from(0);
-    wait_cells(cells_a - HeldCells, cells_b - HeldCells, 1500.0, "nuc_keep");
-    stop_block(case_frames, 200.0);
+    wait_cells(0, 16, 500.0, "first answers on B");
+    u_framer_b.gap = 2;
+    wait_cells(0, cells_b / 2, 1000.0, "B asking back to back");
+    expect_late(LateB, "STATUS with B asking back to back");
+    stop_window(case_frames, 1500.0, LateB);
     stream_off();
+
+    // The next start clears the flag. The first answers wait for the stream
+    // and the second ones come from a ready cell, and neither may set a flag.
+    start_block(8, 8, 0);
+    expect_late(LateNone, "STATUS after the next start");
+    u_framer_a.cap = 1;
+    u_framer_b.cap = 1;
+    stream_from(0);
+    stop_after_frame = 1'b1;
+    wait_cells(1, 1, 500.0, "first answers after the next start");
+    repeat (16) @(posedge fa_clk);
+    u_framer_a.cap = cells_a;
+    u_framer_b.cap = cells_b;
+    wait_cells(16, 16, 500.0, "answers after the pause");
+    expect_late(LateNone, "STATUS after the first answers");
+
+    // then A asks back to back
+    u_framer_a.gap = 2;
+    wait_cells(channel_cells(0, 1) - HeldCells, channel_cells(1, 1) - HeldCells, 1000.0, "codeword 0 with A asking back to back");
+    expect_late(LateA, "STATUS with A asking back to back");
+    stop_block(1, 200.0);
+    stream_off();
+    expect_late(LateA, "STATUS in STOPPED");
+
+    // a CELL reset in STOPPED clears it
+    cell_rst_n = 1'b0;
+    wait_ns(ResetLength);
+    cell_rst_n = 1'b1;
+    wait_ns(500.0);
+    expect_late(LateNone, "STATUS after a CELL reset in STOPPED");
   endtask
 
   // reset kinds of the NUC sweep
@@ -1523,12 +1775,15 @@
   endfunction
 
   // the case again from STOPPED, every cell against the model
+  // Both framers ask back to back on two interleaver rows, so both flags are
+  // set, and the resets of the next sweep must clear them.
   task automatic check_nuc_cells(input string what);
     start_block(2, 2, 0);
     stream_from(0);
     wait_cells(cells_a - HeldCells, cells_b - HeldCells, 1500.0, what);
     stop_block(case_frames, 200.0);
     stream_off();
+    expect_late(LateBoth, {"STATUS after ", what});
   endtask
 
   // reset pulse falling in core_clk cycle offset after the edge that takes a write
@@ -1634,7 +1889,7 @@
         cfg_expect(Rate, 32'h1, kind == BothResets ? 32'h0 : case_rate_mode, "RATE after a CORE reset");
         configure(kind == BothResets ? 0 : 1, 2);
       end
-      cfg_expect(Status, 32'h3, Stopped, "STATUS after a reset in a NUC write");
+      cfg_expect(Status, 32'hC3, Stopped, "STATUS after a reset in a NUC write");
     end
     note($sformatf("%s reset in core_clk cycles 0 to %0d of a NUC write: %0d answered OKAY, %0d SLVERR, %0d cut",
                    reset_name(kind), last_offset, answers[0], answers[1], answers[2]));
