module parity_lane #(
  parameter int BEATS     = 1,
  parameter bit GROUP_END = 1'b0
) (
  input  logic             clk,
  // the SRAM pin flops take rst_n as a synchronous clear, the others as an asynchronous one
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [BEATS-1:0] stored,
  input  logic [BEATS-1:0] beat,
  input  logic             rotated,
  input  logic             keep,
  input  logic             add,
  input  logic             chain,
  input  logic             prefix,
  input  logic             update,
  input  logic             column_load,
  input  logic             prefix_in,
  output logic             prefix_out,
  output logic             value
);

  logic stored_bit;
  logic next_value;
  logic column;

  assign stored_bit = |(stored & beat);

  assign next_value = (keep & stored_bit) ^ (add & rotated) ^ (chain & value) ^ (prefix & column);

  // write data, drives the store din pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 1'b0;
    end else if (update) begin
      value <= next_value;
    end
  end

  // column prefix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 1'b0;
    end else if (column_load) begin
      column <= prefix_in;
    end
  end

  // the last lane of a prefix group passes on its registered column, which
  // ends the combinational chain there
  if (GROUP_END) begin : g_registered
    assign prefix_out = column ^ value;
  end else begin : g_ripple
    assign prefix_out = prefix_in ^ value;
  end

endmodule
