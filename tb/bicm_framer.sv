module bicm_framer #(
  parameter string Name = "A"
) (
  input  logic        clk,
  output logic        req,
  input  logic        ack,
  input  logic [11:0] cell_i,
  input  logic [11:0] cell_q
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxCells = 1 << 16;

  // expected cells, {q, i}
  logic [23:0] expected [MaxCells];
  int first = 0;
  int stride = 1;
  bit checking = 1'b1;

  // request policy
  bit listening = 1'b0;  // nothing is judged before reset has acted
  bit enable = 1'b0;
  int gap = 8;
  int cap = MaxCells;
  bit hold_check = 1'b0;

  // position and protocol state
  longint cycle = 0;
  longint req_cycle = -1000;
  longint ack_cycle = -1000;
  bit pending = 1'b0;
  bit ack_before = 1'b0;
  int count = 0;
  logic [23:0] last_cell = '0;
  logic [23:0] seen [4] = '{default: '0};
  bit have_cell = 1'b0;
  int latency = 0;

  // rate figures
  bit measure_arm = 1'b0;
  bit measuring = 1'b0;
  int measure_until = 0;
  int window_cells = 0;
  int starved = 0;
  int worst_latency = 0;
  longint window_first = 0;
  longint window_last = 0;

  initial req = 1'b0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL framer %s: %s at %0.3f ns", Name, reason, $realtime);
    $finish;
  endfunction

  function automatic void clear_figures();
    window_cells = 0;
    starved = 0;
    worst_latency = 0;
    window_first = 0;
    window_last = 0;
  endfunction

  // cell k after a restart is expected[first + stride * k]
  function automatic void follow(input int start, input int step);
    first = start;
    stride = step;
    count = 0;
    checking = 1'b1;
  endfunction

  function automatic logic [23:0] expected_cell(input int position);
    return expected[first + stride * position];
  endfunction

  // A stop holds the answers at zero but keeps a pending request, which the
  // first cell after the next START answers.
  function automatic void halt();
    enable = 1'b0;
    hold_check = 1'b0;
    have_cell = 1'b0;
  endfunction

  // a reset clears a pending request
  function automatic void drop();
    halt();
    pending = 1'b0;
  endfunction

  // cells taken while not checking, to find where a restart began
  function automatic logic [23:0] seen_cell(input int position);
    return seen[position];
  endfunction

  function automatic real interval();
    if (window_cells < 2) return 0.0;
    return real'(window_last - window_first) / real'(window_cells - 1);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // The framer drives and samples on the falling edge, so that a zero-delay
  // netlist with a buffered fa_clk meets no race at the rising edge.
  always @(negedge clk) begin
    logic [23:0] answer;
    answer = {cell_q, cell_i};

    if (listening && ack) begin
      if (ack_before) fail("ack high for two cycles");
      if (!pending) fail("ack without a request");
      latency = int'(cycle - req_cycle);
      if (latency < 1) fail($sformatf("ack %0d cycles after the request", latency));
      pending = 1'b0;
      ack_cycle = cycle;

      if (!checking && count < 4) seen[count] = answer;
      if (checking && answer !== expected_cell(count))
        fail($sformatf("cell %0d is i %03h q %03h, expected i %03h q %03h", count,
                       answer[11:0], answer[23:12], expected_cell(count) & 24'hfff, expected_cell(count) >> 12));

      if (measuring && count < measure_until) begin
        window_cells++;
        window_last = cycle;
        if (latency > 5) starved++;
        if (latency > worst_latency) worst_latency = latency;
      end else if (measure_arm && !measuring) begin
        measuring = 1'b1;
        measure_arm = 1'b0;
        window_cells = 1;
        window_first = cycle;
        window_last = cycle;
      end

      count++;
      last_cell = answer;
      have_cell = 1'b1;
    end else if (listening && hold_check && have_cell && answer !== last_cell) begin
      fail("cell changed without an ack");
    end
    ack_before = listening && ack;

    // next request
    req <= 1'b0;
    if (listening && enable && !pending && count < cap && cycle > ack_cycle && cycle - req_cycle >= gap) begin
      req <= 1'b1;
      pending = 1'b1;
      req_cycle = cycle;
    end
  end

endmodule
