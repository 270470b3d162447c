// Yosys reads no function from a clock gate's statetable, so the gates are
// modelled here, and the latch cells beside them so that every level-sensitive
// cell of the netlist is an always_latch.

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable <= GATE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_dlhq_1 (
  input  D,
  input  GATE,
  output reg Q
);

  always_latch begin
    if (GATE) Q <= D;
  end

endmodule

module sg13g2_dlhrq_1 (
  input  D,
  input  GATE,
  input  RESET_B,
  output reg Q
);

  always_latch begin
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
  end

endmodule

module sg13g2_dlhr_1 (
  input  D,
  input  GATE,
  input  RESET_B,
  output reg Q,
  output Q_N
);

  always_latch begin
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output reg Q
);

  always_latch begin
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
  end

endmodule

module sg13g2_dllr_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output reg Q,
  output Q_N
);

  always_latch begin
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
  end

  assign Q_N = ~Q;

endmodule
