module clk_or (
  input  logic a,
  input  logic b,
  output logic y
);

  sg13g2_or2_1 u_cell (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule
