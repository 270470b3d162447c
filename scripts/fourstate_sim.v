`timescale 1ns/1ps

module fourstate_watch #(
  parameter NAME = "",
  parameter WIDTH = 1
) (
  input [WIDTH-1:0] value,
  input             judging
);

  real first_unknown = -1.0;
  integer changes = 0;

  always @(value or judging) begin
    if (judging && (^value === 1'bx) && first_unknown < 0.0) first_unknown = $realtime;
  end

  always @(value) begin
    if (judging) changes = changes + 1;
  end

  function integer report(input dummy);
    begin
      if (first_unknown >= 0.0) begin
        $display("%-13s unknown at %0.3f ns, now %b", NAME, first_unknown, value);
        report = 1;
      end else begin
        $display("%-13s known, now %b, %0d changes", NAME, value, changes);
        report = 0;
      end
    end
  endfunction

endmodule

module fourstate_sim;

  localparam real CorePeriod = 8.6956;
  localparam real Smp8Period = 13.5633;
  localparam real Smp6Period = 18.0844;
  localparam real ScanPeriod = 40.0;
  // the power-up reset length, which lets the rate mux select leave its
  // unknown state
  localparam real ResetLength = 400.0;
  localparam real Window = 3000.0;
  localparam real ReadDelay = 1500.0;
  localparam integer ReadLimit = 100;
  localparam [7:0] StatusAddress = 8'h10;

  // STOPPED with the FUNC8 gate open, nothing late and no length errors
  localparam [31:0] StatusAfterReset = 32'h0000_0010;

  reg core_clk = 1'b0;
  reg smp8_clk = 1'b0;
  reg smp6_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cell_rst_n = 1'b0;
  reg judging = 1'b0;
  reg [7:0] axil_araddr = 8'h00;
  reg axil_arvalid = 1'b0;
  reg axil_rready = 1'b0;

  wire [7:0]  scan_out;
  wire        bb_tready;
  wire        cfg_phase;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;
  wire        fa_clk;
  wire        fa_ack;
  wire [11:0] fa_i;
  wire [11:0] fa_q;
  wire        fb_clk;
  wire        fb_ack;
  wire [11:0] fb_i;
  wire [11:0] fb_q;

  bicm dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .bb_tdata     (32'h0),
    .bb_tkeep     (4'h0),
    .bb_tvalid    (1'b0),
    .bb_tlast     (1'b0),
    .bb_tready    (bb_tready),
    .cfg_phase    (cfg_phase),
    .axil_awaddr  (8'h00),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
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
    .fa_req       (1'b0),
    .fa_ack       (fa_ack),
    .fa_i         (fa_i),
    .fa_q         (fa_q),
    .fb_clk       (fb_clk),
    .fb_req       (1'b0),
    .fb_ack       (fb_ack),
    .fb_i         (fb_i),
    .fb_q         (fb_q)
  );

  // control outputs
  fourstate_watch #("bb_tready", 1)    w0  (bb_tready, judging);
  fourstate_watch #("cfg_phase", 1)    w1  (cfg_phase, judging);
  fourstate_watch #("axil_awready", 1) w2  (axil_awready, judging);
  fourstate_watch #("axil_wready", 1)  w3  (axil_wready, judging);
  fourstate_watch #("axil_bvalid", 1)  w4  (axil_bvalid, judging);
  fourstate_watch #("axil_bresp", 2)   w5  (axil_bresp, judging);
  fourstate_watch #("axil_arready", 1) w6  (axil_arready, judging);
  fourstate_watch #("axil_rvalid", 1)  w7  (axil_rvalid, judging);
  fourstate_watch #("axil_rresp", 2)   w8  (axil_rresp, judging);
  fourstate_watch #("fa_ack", 1)       w9  (fa_ack, judging);
  fourstate_watch #("fb_ack", 1)       w10 (fb_ack, judging);
  fourstate_watch #("fa_clk", 1)       w11 (fa_clk, judging);
  fourstate_watch #("fb_clk", 1)       w12 (fb_clk, judging);

  // scan_out is left out: in the functional modes it is the output of a data
  // flop at a chain end, which may hold an SRAM word that was never read

  // clocks start at unrelated phases
  initial begin
    #(0.31 * CorePeriod);
    forever #(CorePeriod / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.57 * Smp8Period);
    forever #(Smp8Period / 2.0) smp8_clk = ~smp8_clk;
  end

  initial begin
    #(0.83 * Smp6Period);
    forever #(Smp6Period / 2.0) smp6_clk = ~smp6_clk;
  end

  initial begin
    #(0.12 * ScanPeriod);
    forever #(ScanPeriod / 2.0) scan_clk = ~scan_clk;
  end

  integer unknown;
  integer read_cycles;
  reg status_read;
  reg [31:0] status;
  real status_time;
  real release_time;

  // STATUS read. The inputs change on falling core_clk edges only, so they
  // are steady at whichever rising edge is the cfg_clk edge. The handshakes are
  // judged by arready and rvalid falling, not by cfg_phase, because a
  // zero-delay netlist shows cfg_phase one CORE cycle late (the divider flop
  // is clocked from the root, the cfg_phase flop from a leaf).
  task read_status;
    begin
      read_cycles = 0;
      status_read = 1'b0;
      status = 32'hx;
      @(negedge core_clk);
      while (axil_arready !== 1'b1 && read_cycles < ReadLimit) begin
        @(negedge core_clk);
        read_cycles = read_cycles + 1;
      end
      axil_araddr = StatusAddress;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;

      while ((axil_arvalid || axil_rready) && read_cycles < ReadLimit) begin
        @(negedge core_clk);
        read_cycles = read_cycles + 1;
        if (axil_arvalid) begin
          if (axil_arready === 1'b0) axil_arvalid = 1'b0;
        end else if (!status_read) begin
          if (axil_rvalid === 1'b1) begin
            status = axil_rdata;
            status_time = $realtime;
            status_read = 1'b1;
          end
        end else if (axil_rvalid === 1'b0) begin
          axil_rready = 1'b0;
        end
      end

      if (axil_rready) status_read = 1'b0;
      axil_arvalid = 1'b0;
      axil_rready = 1'b0;
    end
  endtask

  initial begin
    #1.0;
    unknown = (^bb_tready === 1'bx) + (^cfg_phase === 1'bx) + (^axil_awready === 1'bx) + (^axil_wready === 1'bx) +
              (^axil_bvalid === 1'bx) + (^axil_bresp === 1'bx) + (^axil_arready === 1'bx) + (^axil_rvalid === 1'bx) +
              (^axil_rresp === 1'bx) + (^fa_ack === 1'bx) + (^fb_ack === 1'bx) + (^fa_clk === 1'bx) +
              (^fb_clk === 1'bx);
    $display("fourstate: %0d of 13 outputs unknown at 1 ns", unknown);
    #(ResetLength - 1.0);
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    judging = 1'b1;
    release_time = $realtime;
    $display("fourstate: resets released at %0.3f ns, judged for %0.0f ns", $realtime, Window);
    #(ReadDelay);
    read_status;
    #(release_time + Window - $realtime);

    unknown = w0.report(0) + w1.report(0) + w2.report(0) + w3.report(0) + w4.report(0) + w5.report(0) +
              w6.report(0) + w7.report(0) + w8.report(0) + w9.report(0) + w10.report(0) + w11.report(0) +
              w12.report(0);
    $display("fourstate: %0d of 13 outputs unknown after release", unknown);
    if (status_read)
      $display("fourstate: STATUS read at %0.3f ns as %h, late_a %b, late_b %b, state %b, cell_running %b, rate_active %b, length_errors %h",
               status_time, status, status[6], status[7], status[1:0], status[4], status[5], status[31:16]);
    else
      $display("fourstate: STATUS read not completed in %0d CORE cycles", ReadLimit);

    // a stopped cell clock would pass as known
    if (w11.changes < 100 || w12.changes < 100) $fatal(1, "fourstate: FAIL, fa_clk or fb_clk does not run");
    if (unknown > 0) $fatal(1, "fourstate: FAIL");
    if (!status_read) $fatal(1, "fourstate: FAIL, STATUS not read");
    if (status[7:6] !== 2'b00) $fatal(1, "fourstate: FAIL, late_a or late_b not known 0 after reset");
    if (status !== StatusAfterReset) $fatal(1, "fourstate: FAIL, STATUS reads %h after reset, expected %h", status, StatusAfterReset);
    $display("fourstate: PASS");
    $finish;
  end

endmodule
