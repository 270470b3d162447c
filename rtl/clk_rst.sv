module clk_rst (
  input  logic core_clk,
  input  logic smp8_clk,
  input  logic smp6_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cell_rst_n,
  input  logic rate_wr,
  input  logic rate_wdata,
  input  logic cell_hold,
  output logic clk_core,
  output logic clk_cfg,
  output logic clk_cell,
  output logic rst_core_n,
  output logic cell_rst_seen,
  output logic rst_cell_dp_a_n,
  output logic rst_cell_dp_b_n,
  output logic rst_cell_ld_n,
  output logic cell_ack,
  output logic cell_ld_in_reset,
  output logic rate_sel,
  output logic mux_running,
  output logic rate_active,
  output logic cfg_phase
);

  logic clk_smp8;
  logic clk_smp6;
  logic cfg_divider;
  logic core_rst_sync;
  logic cell_rst_core;

  logic rate_clear;
  logic mux_select;
  logic mux_settled;
  logic rate_seen8;
  logic rate_seen6;
  logic enable8;
  logic enable6;
  logic enable6_seen8;
  logic enable8_seen6;
  logic gclk8;
  logic gclk6;
  logic cell_root;
  logic enable8_core;
  logic enable6_core;

  logic cell_rst_cell;
  logic core_rst_cell;
  logic hold_cell;
  logic ld_release;
  logic dp_release_a;
  logic dp_release_b;
  logic ld_release_core;

  // core and cfg roots
  clk_mux u_core_mux (
    .a0  (core_clk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_core)
  );

  // cfg_phase resets to 1 so that it already marks the first clk_cfg edge
  // after release, and the divider keeps a plain flop on the clock path
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_divider <= 1'b0;
      cfg_phase   <= 1'b1;
    end else begin
      cfg_divider <= ~cfg_divider;
      cfg_phase   <= cfg_divider;
    end
  end

  clk_mux u_cfg_mux (
    .a0  (cfg_divider),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_cfg)
  );

  // core reset
  sync_2ff u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_sync)
  );

  clk_mux u_core_rst_mux (
    .a0  (core_rst_sync),
    .a1  (core_rst_n),
    .sel (test_mode),
    .y   (rst_core_n)
  );

  sync_2ff u_cell_rst_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (cell_rst_n),
    .q     (cell_rst_core)
  );

  assign cell_rst_seen = !cell_rst_core && !test_mode;

  // rate register
  // no reset of its own: it clears only when both resets are seen together
  assign rate_clear = !rst_core_n && cell_rst_seen;

  always_ff @(posedge clk_core) begin
    if (rate_clear) begin
      rate_sel <= 1'b0;
    end else if (rate_wr) begin
      rate_sel <= rate_wdata;
    end
  end

  // The mux select follows RATE, cleared or written, only once the last
  // switch has settled in both directions, because a select that flips back
  // during the enable handshake lets both gates see the other one low and
  // open together. A clear held for ClearWait cycles, longer than any
  // handshake with both sample clocks running, is taken without waiting, so
  // that the select leaves an unknown power-up state.
  localparam int ClearWait = 20;

  logic [ClearWait-1:0] clear_history;
  logic                 clear_held;

  always_ff @(posedge clk_core) begin
    clear_history <= {clear_history[ClearWait-2:0], rate_clear};
  end

  assign clear_held = &clear_history;
  assign mux_settled = mux_select ? (enable6_core && !enable8_core) : (enable8_core && !enable6_core);

  always_ff @(posedge clk_core) begin
    if (mux_settled || clear_held) begin
      mux_select <= rate_sel;
    end
  end

  // sample roots
  clk_mux u_smp8_mux (
    .a0  (smp8_clk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_smp8)
  );

  clk_mux u_smp6_mux (
    .a0  (smp6_clk),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_smp6)
  );

  // rate mux, smp8 side
  sync_2ff u_rate_sync8 (
    .clk   (clk_smp8),
    .rst_n (1'b1),
    .d     (mux_select),
    .q     (rate_seen8)
  );

  sync_2ff u_enable6_sync8 (
    .clk   (clk_smp8),
    .rst_n (1'b1),
    .d     (enable6),
    .q     (enable6_seen8)
  );

  always_ff @(posedge clk_smp8) begin
    enable8 <= !rate_seen8 && !enable6_seen8;
  end

  clk_gate u_gate8 (
    .clk    (clk_smp8),
    .enable (enable8),
    .gclk   (gclk8)
  );

  // rate mux, smp6 side
  sync_2ff u_rate_sync6 (
    .clk   (clk_smp6),
    .rst_n (1'b1),
    .d     (mux_select),
    .q     (rate_seen6)
  );

  sync_2ff u_enable8_sync6 (
    .clk   (clk_smp6),
    .rst_n (1'b1),
    .d     (enable8),
    .q     (enable8_seen6)
  );

  always_ff @(posedge clk_smp6) begin
    enable6 <= rate_seen6 && !enable8_seen6;
  end

  clk_gate u_gate6 (
    .clk    (clk_smp6),
    .enable (enable6),
    .gclk   (gclk6)
  );

  // cell root
  clk_or u_cell_or (
    .a (gclk8),
    .b (gclk6),
    .y (cell_root)
  );

  clk_mux u_cell_mux (
    .a0  (cell_root),
    .a1  (scan_clk),
    .sel (test_mode),
    .y   (clk_cell)
  );

  // mux status, without reset so that a clear during reset sees the gates
  sync_2ff u_enable8_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable8),
    .q     (enable8_core)
  );

  sync_2ff u_enable6_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable6),
    .q     (enable6_core)
  );

  assign mux_running = rate_sel ? enable6_core : enable8_core;
  assign rate_active = enable6_core;

  // cell resets
  sync_2ff u_cell_rst_cell (
    .clk   (clk_cell),
    .rst_n (1'b1),
    .d     (cell_rst_n),
    .q     (cell_rst_cell)
  );

  sync_2ff u_core_rst_cell (
    .clk   (clk_cell),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_cell)
  );

  sync_2ff u_hold_cell (
    .clk   (clk_cell),
    .rst_n (1'b1),
    .d     (cell_hold),
    .q     (hold_cell)
  );

  always_ff @(posedge clk_cell) begin
    ld_release <= cell_rst_cell && core_rst_cell;
  end

  // Datapath release, one register for each channel. A single one drove both
  // interleavers, north and south, and missed setup on its wires.
  (* keep *)
  always_ff @(posedge clk_cell) begin
    dp_release_a <= cell_rst_cell && core_rst_cell && !hold_cell;
  end

  (* keep *)
  always_ff @(posedge clk_cell) begin
    dp_release_b <= cell_rst_cell && core_rst_cell && !hold_cell;
  end

  clk_mux u_ld_rst_mux (
    .a0  (ld_release),
    .a1  (cell_rst_n),
    .sel (test_mode),
    .y   (rst_cell_ld_n)
  );

  clk_mux u_dp_rst_mux_a (
    .a0  (dp_release_a),
    .a1  (cell_rst_n),
    .sel (test_mode),
    .y   (rst_cell_dp_a_n)
  );

  clk_mux u_dp_rst_mux_b (
    .a0  (dp_release_b),
    .a1  (cell_rst_n),
    .sel (test_mode),
    .y   (rst_cell_dp_b_n)
  );

  // cell reset status
  sync_2ff u_cell_ack (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (dp_release_a),
    .q     (cell_ack)
  );

  sync_2ff u_ld_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ld_release),
    .q     (ld_release_core)
  );

  assign cell_ld_in_reset = !ld_release_core;

endmodule
