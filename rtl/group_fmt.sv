module group_fmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  in_data,
  input  logic [2:0]   in_nbytes,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [359:0] group_data,
  output logic         group_last,
  output logic         group_valid,
  input  logic         group_ready
);

  localparam int GROUP_BYTES  = 45;
  localparam int BUFFER_BYTES = 49;

  logic [8*BUFFER_BYTES-1:0] buffer;
  logic [5:0]                fill;
  logic                      over_group;

  logic                      take;
  logic                      release_group;
  logic [5:0]                base;
  logic [31:0]               reversed;
  logic [1:0]                lane;
  logic [31:0]               rotated;
  logic [BUFFER_BYTES-1:0]   start;
  logic [BUFFER_BYTES-1:0]   write_enable;
  logic [8*BUFFER_BYTES-1:0] buffer_next;
  logic [5:0]                fill_next;

  // beyond one full group a beat enters only while the head group leaves
  assign in_ready      = !over_group || group_ready;
  assign take          = in_valid && in_ready;
  assign release_group = group_valid && group_ready;
  assign base          = release_group ? fill - 6'(GROUP_BYTES) : fill;
  assign fill_next     = take ? base + {3'd0, in_nbytes} : base;

  // earliest bit of the beat goes to the lowest buffer bit
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reversed[i] = in_data[31 - i];
    end
  end

  // buffer byte p always takes rotated byte p mod 4
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      lane                 = 2'(slot) - base[1:0];
      rotated[8*slot +: 8] = reversed[{lane, 3'd0} +: 8];
    end
  end

  always_comb begin
    for (int position = 0; position < BUFFER_BYTES; position++) begin
      start[position] = (base == 6'(position));
    end
    for (int position = 0; position < BUFFER_BYTES; position++) begin
      write_enable[position] = take && start[position];
      if (position >= 1) begin
        write_enable[position] = write_enable[position] || (take && start[position - 1] && (in_nbytes >= 3'd2));
      end
      if (position >= 2) begin
        write_enable[position] = write_enable[position] || (take && start[position - 2] && (in_nbytes >= 3'd3));
      end
      if (position >= 3) begin
        write_enable[position] = write_enable[position] || (take && start[position - 3] && (in_nbytes >= 3'd4));
      end
    end
  end

  // bytes at and above the fill pointer are stale and are overwritten before they are used
  always_comb begin
    buffer_next = buffer;
    if (release_group) begin
      buffer_next[31:0] = buffer[8*GROUP_BYTES +: 32];
    end
    for (int position = 0; position < BUFFER_BYTES; position++) begin
      if (write_enable[position]) begin
        buffer_next[8*position +: 8] = rotated[8*(position % 4) +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer      <= '0;
      fill        <= '0;
      over_group  <= 1'b0;
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      buffer      <= buffer_next;
      fill        <= fill_next;
      over_group  <= (fill_next > 6'(GROUP_BYTES));
      group_valid <= (fill_next >= 6'(GROUP_BYTES));
      if (release_group) begin
        group_last <= 1'b0;
      end
      if (take && in_last) begin
        group_last <= 1'b1;
      end
    end
  end

  assign group_data = buffer[359:0];

endmodule
