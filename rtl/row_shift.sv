module row_shift #(
  parameter int LANES = 360
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [359:0]     data,
  input  logic [8:0]       shift,
  output logic [LANES-1:0] rotated
);

  // levels run from the largest step down, and each level keeps only the bits
  // that the remaining steps can still move into the LANES output bits

  function automatic int window(input int step);
    if (LANES + step - 1 > 360) begin
      return 360;
    end
    return LANES + step - 1;
  endfunction

  function automatic int wrap(input int index);
    return ((index % 360) + 360) % 360;
  endfunction

  localparam int MIDDLE_WIDTH = window(16);

  logic [MIDDLE_WIDTH-1:0] middle;
  logic [3:0]              shift_low;

  for (genvar level = 0; level < 9; level++) begin : g_level
    localparam int STEP       = 256 >> level;
    localparam int WIDTH_IN   = (level == 0) ? 360 : window(2 * STEP);
    localparam int OFFSET_IN  = (level == 0) ? 0 : WIDTH_IN - LANES;
    localparam int WIDTH_OUT  = window(STEP);
    localparam int OFFSET_OUT = WIDTH_OUT - LANES;

    logic [WIDTH_IN-1:0]  bits_in;
    logic [WIDTH_OUT-1:0] bits_out;
    logic                 select;

    if (level == 0) begin : g_first
      assign bits_in = data;
      assign select  = shift[8];
    end else if (level < 5) begin : g_early
      assign bits_in = g_level[level-1].bits_out;
      assign select  = shift[8-level];
    end else if (level == 5) begin : g_middle
      assign bits_in = middle;
      assign select  = shift_low[3];
    end else begin : g_late
      assign bits_in = g_level[level-1].bits_out;
      assign select  = shift_low[8-level];
    end

    for (genvar m = 0; m < WIDTH_OUT; m++) begin : g_bit
      localparam int KEEP  = wrap(m - OFFSET_OUT + OFFSET_IN);
      localparam int MOVED = wrap(m - OFFSET_OUT - STEP + OFFSET_IN);

      assign bits_out[m] = select ? bits_in[MOVED] : bits_in[KEEP];
    end
  end

  // stage registers after the step of 16 and at the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle    <= '0;
      shift_low <= 4'd0;
      rotated   <= '0;
    end else begin
      middle    <= g_level[4].bits_out;
      shift_low <= shift[3:0];
      rotated   <= g_level[8].bits_out;
    end
  end

endmodule
