module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam time HALF_PERIOD = 20ns;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  bicm dut (
    .core_clk   (1'b0),
    .smp8_clk   (1'b0),
    .smp6_clk   (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .core_rst_n (1'b1),
    .cell_rst_n (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int lengths [CHAINS];
  int longest = 0;
  int flops = 0;
  int mismatches = 0;
  int chain_mismatches [CHAINS] = '{default: 0};
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("scan shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      flops += lengths[chain];
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end

    // Every flop is filled once before checking starts, and the pattern then
    // runs for two more chain lengths.
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
          if (mismatches < 10) begin
            $display("scan shift: chain %0d cycle %0d reads %b, expected %b", chain, cycle,
                     scan_out[chain], sent[chain][cycle - lengths[chain]]);
          end
          mismatches++;
          chain_mismatches[chain]++;
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
    end

    $display("scan shift: %0d chains, %0d flops, %0d mismatches", CHAINS, flops, mismatches);
    if (mismatches != 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan shift: chain %0d, %0d flops, %0d mismatches", chain, lengths[chain], chain_mismatches[chain]);
      end
      $fatal(1);
    end
    $finish;
  end

endmodule

// kit cells that read_liberty leaves out or that need an exact model

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);
  reg enable;
  always @(CLK or GATE) begin
    if (!CLK) enable = GATE;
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
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule

module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output Q
);
  reg state;
  always @(D or GATE_N or RESET_B) begin
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  end
  assign Q = state;
endmodule
