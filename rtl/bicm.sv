module bicm #(
  parameter int LANES = 120
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] bb_tdata,
  input  logic [3:0]  bb_tkeep,
  input  logic        bb_tvalid,
  input  logic        bb_tlast,
  output logic        bb_tready,
  output logic        cfg_phase,

  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        smp8_clk,
  input  logic        smp6_clk,
  input  logic        cell_rst_n,

  output logic        fa_clk,
  input  logic        fa_req,
  output logic        fa_ack,
  output logic [11:0] fa_i,
  output logic [11:0] fa_q,

  output logic        fb_clk,
  input  logic        fb_req,
  output logic        fb_ack,
  output logic [11:0] fb_i,
  output logic [11:0] fb_q
);

  // clocks and resets
  logic clk_core;
  logic clk_cfg;
  logic clk_cell;
  logic rst_core_n;
  logic cell_rst_seen;
  logic rst_cell_dp_a_n;
  logic rst_cell_dp_b_n;
  logic rst_cell_ld_n;
  logic cell_ack;
  logic late_a;
  logic late_b;
  logic cell_ld_in_reset;
  logic mux_running;
  logic rate_active;
  logic rate_sel;
  logic rate_wr;
  logic rate_wdata;
  logic cell_hold;

  // sequencer
  logic [1:0] run_state;
  logic       readers_run;
  logic       reader_restart;
  logic       fifo_wr_rst;
  logic       input_enable;
  logic       drain_done;

  // configuration
  logic       ctrl_enable;
  logic [7:0] k_groups;
  logic [6:0] q1;
  logic [6:0] q2;
  logic       code_long;
  logic       type_a;
  logic [1:0] cell_mod;
  logic [6:0] ti_rows;
  logic       tbl_wr_toggle;
  logic [8:0] tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic       nuc_req_toggle;
  logic [5:0] nuc_addr;
  logic [23:0] nuc_data;
  logic       nuc_ack_a_toggle;
  logic       nuc_ack_b_toggle;

  // baseband path
  logic [31:0] rx_data;
  logic [2:0]  rx_nbytes;
  logic        rx_first;
  logic        rx_last;
  logic        rx_valid;
  logic        rx_ready;
  logic        rx_idle;
  logic [15:0] length_errors;
  logic [31:0] frame_count;
  logic [31:0] bch_data;
  logic [2:0]  bch_nbytes;
  logic        bch_last;
  logic        bch_valid;
  logic        bch_ready;
  logic [359:0] group_data;
  logic        group_valid;
  logic        group_ready;
  logic        group_last;

  // store and table
  logic [5:0]   store_men;
  logic         store_wen;
  logic         store_ren;
  logic [8:0]   store_addr;
  logic [383:0] store_din;
  logic [383:0] store_bm;
  logic [383:0] store_dout;
  logic         table_men;
  logic         table_wen;
  logic         table_ren;
  logic [8:0]   table_addr;
  logic [31:0]  table_din;
  logic [31:0]  table_dout;
  logic         enc_idle;
  logic         store_empty;

  // readers
  logic        word_req_a;
  logic [8:0]  word_row_a;
  logic [2:0]  word_strip_a;
  logic        word_valid_a;
  logic        word_req_b;
  logic [8:0]  word_row_b;
  logic [2:0]  word_strip_b;
  logic        word_valid_b;
  logic [63:0] word_data;
  logic        perm_req_a;
  logic [7:0]  perm_group_a;
  logic        perm_valid_a;
  logic        perm_req_b;
  logic [7:0]  perm_group_b;
  logic        perm_valid_b;
  logic [7:0]  perm_data;
  logic        cw_valid_a;
  logic        cw_slot_a;
  logic        cw_take_a;
  logic        cw_done_a;
  logic        cw_valid_b;
  logic        cw_slot_b;
  logic        cw_take_b;
  logic        cw_done_b;

  // cell fifos
  logic       push_a;
  logic [7:0] label_a;
  logic       full_a;
  logic       wr_drained_a;
  logic       push_b;
  logic [7:0] label_b;
  logic       full_b;
  logic       wr_drained_b;
  logic       fifo_wr_rst_q;
  logic       fifo_wr_rst_n;
  logic       fifo_a_empty;
  logic [7:0] fifo_a_label;
  logic       fifo_a_pop;
  logic       fifo_b_empty;
  logic [7:0] fifo_b_label;
  logic       fifo_b_pop;

  // interleaver memories
  logic        ti_a_men;
  logic        ti_a_wen;
  logic        ti_a_ren;
  logic [9:0]  ti_a_addr;
  logic [63:0] ti_a_din;
  logic [63:0] ti_a_bm;
  logic [63:0] ti_a_dout;
  logic        ti_b_men;
  logic        ti_b_wen;
  logic        ti_b_ren;
  logic [9:0]  ti_b_addr;
  logic [63:0] ti_b_din;
  logic [63:0] ti_b_bm;
  logic [63:0] ti_b_dout;

  clk_rst u_clk_rst (
    .core_clk         (core_clk),
    .smp8_clk         (smp8_clk),
    .smp6_clk         (smp6_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .cell_rst_n       (cell_rst_n),
    .rate_wr          (rate_wr),
    .rate_wdata       (rate_wdata),
    .cell_hold        (cell_hold),
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_cell         (clk_cell),
    .rst_core_n       (rst_core_n),
    .cell_rst_seen    (cell_rst_seen),
    .rst_cell_dp_a_n  (rst_cell_dp_a_n),
    .rst_cell_dp_b_n  (rst_cell_dp_b_n),
    .rst_cell_ld_n    (rst_cell_ld_n),
    .cell_ack         (cell_ack),
    .cell_ld_in_reset (cell_ld_in_reset),
    .rate_sel         (rate_sel),
    .mux_running      (mux_running),
    .rate_active      (rate_active),
    .cfg_phase        (cfg_phase)
  );

  restart_seq u_restart_seq (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .enable         (ctrl_enable),
    .cell_rst_seen  (cell_rst_seen),
    .rate_sel       (rate_sel),
    .mux_running    (mux_running),
    .rate_active    (rate_active),
    .cell_ack       (cell_ack),
    .drain_done     (drain_done),
    .state          (run_state),
    .readers_run    (readers_run),
    .reader_restart (reader_restart),
    .fifo_wr_rst    (fifo_wr_rst),
    .cell_hold      (cell_hold),
    .input_enable   (input_enable)
  );

  assign drain_done = enc_idle & store_empty & wr_drained_a & wr_drained_b & rx_idle;

  cfg_regs u_cfg_regs (
    .clk              (clk_cfg),
    .rst_n            (rst_core_n),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .run_state        (run_state),
    .cell_running     (mux_running),
    .rate_active      (rate_active),
    .rate_sel         (rate_sel),
    .length_errors    (length_errors),
    .frame_count      (frame_count),
    .cell_ld_in_reset (cell_ld_in_reset),
    .nuc_ack_a_toggle (nuc_ack_a_toggle),
    .nuc_ack_b_toggle (nuc_ack_b_toggle),
    .late_a           (late_a),
    .late_b           (late_b),
    .ctrl_enable      (ctrl_enable),
    .rate_wr          (rate_wr),
    .rate_wdata       (rate_wdata),
    .k_groups         (k_groups),
    .q1               (q1),
    .q2               (q2),
    .code_long        (code_long),
    .type_a           (type_a),
    .cell_mod         (cell_mod),
    .ti_rows          (ti_rows),
    .tbl_wr_toggle    (tbl_wr_toggle),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .nuc_req_toggle   (nuc_req_toggle),
    .nuc_addr         (nuc_addr),
    .nuc_data         (nuc_data)
  );

  bb_rx u_bb_rx (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .input_enable  (input_enable),
    .k_groups      (k_groups),
    .code_long     (code_long),
    .bb_tdata      (bb_tdata),
    .bb_tkeep      (bb_tkeep),
    .bb_tvalid     (bb_tvalid),
    .bb_tlast      (bb_tlast),
    .bb_tready     (bb_tready),
    .out_data      (rx_data),
    .out_nbytes    (rx_nbytes),
    .out_first     (rx_first),
    .out_last      (rx_last),
    .out_valid     (rx_valid),
    .out_ready     (rx_ready),
    .idle          (rx_idle),
    .length_errors (length_errors),
    .frame_count   (frame_count)
  );

  bch_enc u_bch_enc (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .code_long  (code_long),
    .in_data    (rx_data),
    .in_nbytes  (rx_nbytes),
    .in_first   (rx_first),
    .in_last    (rx_last),
    .in_valid   (rx_valid),
    .in_ready   (rx_ready),
    .out_data   (bch_data),
    .out_nbytes (bch_nbytes),
    .out_last   (bch_last),
    .out_valid  (bch_valid),
    .out_ready  (bch_ready)
  );

  group_fmt u_group_fmt (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .in_data     (bch_data),
    .in_nbytes   (bch_nbytes),
    .in_last     (bch_last),
    .in_valid    (bch_valid),
    .in_ready    (bch_ready),
    .group_data  (group_data),
    .group_last  (group_last),
    .group_valid (group_valid),
    .group_ready (group_ready)
  );

  ldpc_ctrl #(
    .LANES (LANES)
  ) u_ldpc_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .k_groups       (k_groups),
    .q1             (q1),
    .q2             (q2),
    .type_a         (type_a),
    .group_data     (group_data),
    .group_last     (group_last),
    .group_valid    (group_valid),
    .group_ready    (group_ready),
    .tbl_wr_toggle  (tbl_wr_toggle),
    .tbl_wr_addr    (tbl_wr_addr),
    .tbl_wr_data    (tbl_wr_data),
    .store_men      (store_men),
    .store_wen      (store_wen),
    .store_ren      (store_ren),
    .store_addr     (store_addr),
    .store_din      (store_din),
    .store_bm       (store_bm),
    .store_dout     (store_dout),
    .table_men      (table_men),
    .table_wen      (table_wen),
    .table_ren      (table_ren),
    .table_addr     (table_addr),
    .table_din      (table_din),
    .table_dout     (table_dout),
    .reader_restart (reader_restart),
    .word_req_a     (word_req_a),
    .word_row_a     (word_row_a),
    .word_strip_a   (word_strip_a),
    .word_valid_a   (word_valid_a),
    .word_req_b     (word_req_b),
    .word_row_b     (word_row_b),
    .word_strip_b   (word_strip_b),
    .word_valid_b   (word_valid_b),
    .word_data      (word_data),
    .perm_req_a     (perm_req_a),
    .perm_group_a   (perm_group_a),
    .perm_valid_a   (perm_valid_a),
    .perm_req_b     (perm_req_b),
    .perm_group_b   (perm_group_b),
    .perm_valid_b   (perm_valid_b),
    .perm_data      (perm_data),
    .cw_valid_a     (cw_valid_a),
    .cw_slot_a      (cw_slot_a),
    .cw_take_a      (cw_take_a),
    .cw_done_a      (cw_done_a),
    .cw_valid_b     (cw_valid_b),
    .cw_slot_b      (cw_slot_b),
    .cw_take_b      (cw_take_b),
    .cw_done_b      (cw_done_b),
    .enc_idle       (enc_idle),
    .store_empty    (store_empty)
  );

  // store strips, row bits 64k to 64k+63 in strip k
  for (genvar k = 0; k < 6; k++) begin : u_store
    store_ram u_ram (
      .clk  (clk_core),
      .men  (store_men[k]),
      .wen  (store_wen),
      .ren  (store_ren),
      .addr (store_addr),
      .din  (store_din[64*k +: 64]),
      .bm   (store_bm[64*k +: 64]),
      .dout (store_dout[64*k +: 64])
    );
  end

  table_ram u_table (
    .clk  (clk_core),
    .men  (table_men),
    .wen  (table_wen),
    .ren  (table_ren),
    .addr (table_addr),
    .din  (table_din),
    .dout (table_dout)
  );

  cell_reader #(
    .CHANNEL (0)
  ) u_reader_a (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .run        (readers_run),
    .restart    (reader_restart),
    .code_long  (code_long),
    .k_groups   (k_groups),
    .cell_mod   (cell_mod),
    .cw_valid   (cw_valid_a),
    .cw_slot    (cw_slot_a),
    .cw_take    (cw_take_a),
    .cw_done    (cw_done_a),
    .word_req   (word_req_a),
    .word_row   (word_row_a),
    .word_strip (word_strip_a),
    .word_data  (word_data),
    .word_valid (word_valid_a),
    .perm_req   (perm_req_a),
    .perm_group (perm_group_a),
    .perm_data  (perm_data),
    .perm_valid (perm_valid_a),
    .push       (push_a),
    .label      (label_a),
    .full       (full_a)
  );

  cell_reader #(
    .CHANNEL (1)
  ) u_reader_b (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .run        (readers_run),
    .restart    (reader_restart),
    .code_long  (code_long),
    .k_groups   (k_groups),
    .cell_mod   (cell_mod),
    .cw_valid   (cw_valid_b),
    .cw_slot    (cw_slot_b),
    .cw_take    (cw_take_b),
    .cw_done    (cw_done_b),
    .word_req   (word_req_b),
    .word_row   (word_row_b),
    .word_strip (word_strip_b),
    .word_data  (word_data),
    .word_valid (word_valid_b),
    .perm_req   (perm_req_b),
    .perm_group (perm_group_b),
    .perm_data  (perm_data),
    .perm_valid (perm_valid_b),
    .push       (push_b),
    .label      (label_b),
    .full       (full_b)
  );

  // fifo write sides follow the sequencer's flush as well as the CORE reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_wr_rst_q <= 1'b0;
    end else begin
      fifo_wr_rst_q <= ~fifo_wr_rst;
    end
  end

  // the flush is an internal reset, so shift bypasses it
  clk_mux u_fifo_wr_rst_mux (
    .a0  (fifo_wr_rst_q),
    .a1  (rst_core_n),
    .sel (test_mode),
    .y   (fifo_wr_rst_n)
  );

  cell_fifo u_fifo_a (
    .wr_clk     (clk_core),
    .wr_rst_n   (fifo_wr_rst_n),
    .push       (push_a),
    .wr_data    (label_a),
    .full       (full_a),
    .rd_clk     (clk_cell),
    .rd_rst_n   (rst_cell_dp_a_n),
    .pop        (fifo_a_pop),
    .done       (fa_ack),
    .rd_data    (fifo_a_label),
    .empty      (fifo_a_empty),
    .wr_drained (wr_drained_a)
  );

  cell_fifo u_fifo_b (
    .wr_clk     (clk_core),
    .wr_rst_n   (fifo_wr_rst_n),
    .push       (push_b),
    .wr_data    (label_b),
    .full       (full_b),
    .rd_clk     (clk_cell),
    .rd_rst_n   (rst_cell_dp_b_n),
    .pop        (fifo_b_pop),
    .done       (fb_ack),
    .rd_data    (fifo_b_label),
    .empty      (fifo_b_empty),
    .wr_drained (wr_drained_b)
  );

  time_intlv u_intlv_a (
    .clk            (clk_cell),
    .rst_n          (rst_cell_dp_a_n),
    .ld_rst_n       (rst_cell_ld_n),
    .cell_mod       (cell_mod),
    .ti_rows        (ti_rows),
    .fifo_empty     (fifo_a_empty),
    .fifo_label     (fifo_a_label),
    .fifo_pop       (fifo_a_pop),
    .req            (fa_req),
    .ack            (fa_ack),
    .i_out          (fa_i),
    .q_out          (fa_q),
    .late           (late_a),
    .nuc_req_toggle (nuc_req_toggle),
    .nuc_addr       (nuc_addr),
    .nuc_data       (nuc_data),
    .nuc_ack_toggle (nuc_ack_a_toggle),
    .ram_men        (ti_a_men),
    .ram_wen        (ti_a_wen),
    .ram_ren        (ti_a_ren),
    .ram_addr       (ti_a_addr),
    .ram_din        (ti_a_din),
    .ram_bm         (ti_a_bm),
    .ram_dout       (ti_a_dout)
  );

  time_intlv u_intlv_b (
    .clk            (clk_cell),
    .rst_n          (rst_cell_dp_b_n),
    .ld_rst_n       (rst_cell_ld_n),
    .cell_mod       (cell_mod),
    .ti_rows        (ti_rows),
    .fifo_empty     (fifo_b_empty),
    .fifo_label     (fifo_b_label),
    .fifo_pop       (fifo_b_pop),
    .req            (fb_req),
    .ack            (fb_ack),
    .i_out          (fb_i),
    .q_out          (fb_q),
    .late           (late_b),
    .nuc_req_toggle (nuc_req_toggle),
    .nuc_addr       (nuc_addr),
    .nuc_data       (nuc_data),
    .nuc_ack_toggle (nuc_ack_b_toggle),
    .ram_men        (ti_b_men),
    .ram_wen        (ti_b_wen),
    .ram_ren        (ti_b_ren),
    .ram_addr       (ti_b_addr),
    .ram_din        (ti_b_din),
    .ram_bm         (ti_b_bm),
    .ram_dout       (ti_b_dout)
  );

  ti_ram u_ti_a (
    .clk  (clk_cell),
    .men  (ti_a_men),
    .wen  (ti_a_wen),
    .ren  (ti_a_ren),
    .addr (ti_a_addr),
    .din  (ti_a_din),
    .bm   (ti_a_bm),
    .dout (ti_a_dout)
  );

  ti_ram u_ti_b (
    .clk  (clk_cell),
    .men  (ti_b_men),
    .wen  (ti_b_wen),
    .ren  (ti_b_ren),
    .addr (ti_b_addr),
    .din  (ti_b_din),
    .bm   (ti_b_bm),
    .dout (ti_b_dout)
  );

  // cell clock forwarded to each framer
  assign fa_clk = clk_cell;
  assign fb_clk = clk_cell;

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
