module time_intlv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ld_rst_n,
  input  logic [1:0]  cell_mod,
  input  logic [6:0]  ti_rows,
  input  logic        fifo_empty,
  input  logic [7:0]  fifo_label,
  output logic        fifo_pop,
  input  logic        req,
  output logic        ack,
  output logic [11:0] i_out,
  output logic [11:0] q_out,
  output logic        late,
  input  logic        nuc_req_toggle,
  input  logic [5:0]  nuc_addr,
  input  logic [23:0] nuc_data,
  output logic        nuc_ack_toggle,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [9:0]  ram_addr,
  output logic [63:0] ram_din,
  output logic [63:0] ram_bm,
  input  logic [63:0] ram_dout
);

  localparam int ROWS = 120;

  localparam logic [4:0] NUC_WORDS = 5'b11100;

  localparam logic [2:0] FETCH    = 3'd0;
  localparam logic [2:0] WRITE    = 3'd1;
  localparam logic [2:0] LABEL    = 3'd2;
  localparam logic [2:0] MAP      = 3'd3;
  localparam logic [2:0] NUC_READ = 3'd4;
  localparam logic [2:0] NUC_DATA = 3'd5;
  localparam logic [2:0] DONE     = 3'd6;

  logic        nuc_req_sync;
  logic        nuc_req_seen;
  logic        load_go;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        fetch_slot;
  logic        pop;
  logic        read_go;
  logic        write_go;
  logic        map_go;
  logic        answer_go;
  logic        req_pending;
  logic        answered;
  logic [2:0]  wait_count;
  logic        released;
  logic        release_seen;
  logic        late_answer;

  logic [6:0]  row;
  logic [6:0]  row_last;
  logic [12:0] row_base;
  logic [6:0]  revolution;
  logic [6:0]  pointer [ROWS];
  logic [6:0]  pointer_now;
  logic [6:0]  pointer_step;
  logic [6:0]  pointer_next;
  logic [12:0] label_address;
  logic        row_zero;
  logic        fill_now;

  logic [7:0]  label_in;
  logic [9:0]  word_address;
  logic [2:0]  lane;
  logic        pass_through;
  logic        fill;
  logic [63:0] word_q;
  logic [7:0]  lane_label;
  logic [7:0]  label_out;
  logic        sign_i;
  logic        sign_q;
  logic [5:0]  point;
  logic        negate_i;
  logic        negate_q;
  logic        upper_half;
  logic [11:0] point_i;
  logic [11:0] point_q;
  logic [11:0] cell_i;
  logic [11:0] cell_q;

  logic [31:0] din_half;
  logic [7:0]  byte_mask;

  // nuc loader
  sync_2ff u_nuc_sync (
    .clk   (clk),
    .rst_n (ld_rst_n),
    .d     (nuc_req_toggle),
    .q     (nuc_req_sync)
  );

  always_ff @(posedge clk or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      nuc_req_seen   <= 1'b0;
      nuc_ack_toggle <= 1'b0;
    end else begin
      nuc_req_seen   <= nuc_req_sync;
      nuc_ack_toggle <= nuc_req_seen;
    end
  end

  assign load_go = nuc_req_sync ^ nuc_req_seen;

  // commutator
  always_comb begin
    if (ti_rows == 7'd0) begin
      row_last = 7'd0;
    end else if (ti_rows > 7'(ROWS)) begin
      row_last = 7'(ROWS - 1);
    end else begin
      row_last = ti_rows - 7'd1;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r < 2) begin : g_fixed
      assign pointer[r] = 7'd0;
    end else begin : g_count
      localparam int WIDTH = $clog2(r);

      logic [WIDTH-1:0] count;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (pop && row == 7'(r)) begin
          count <= pointer_next[WIDTH-1:0];
        end
      end

      assign pointer[r] = 7'(count);
    end
  end

  assign pointer_now   = pointer[row];
  assign pointer_step  = pointer_now + 7'd1;
  assign pointer_next  = (pointer_step == row) ? 7'd0 : pointer_step;
  assign label_address = row_base + 13'(pointer_now);
  assign row_zero      = (row == 7'd0);
  assign fill_now      = (revolution < row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row        <= 7'd0;
      row_base   <= 13'd0;
      revolution <= 7'd0;
    end else if (pop) begin
      if (row >= row_last) begin
        row      <= 7'd0;
        row_base <= 13'd0;
        if (revolution <= row_last) begin
          revolution <= revolution + 7'd1;
        end
      end else begin
        row      <= row + 7'd1;
        row_base <= row_base + 13'(row);
      end
    end
  end

  // cell sequence
  assign fetch_slot = (state == FETCH) || (state == DONE && ack);
  assign pop        = fetch_slot && !fifo_empty && !load_go && rst_n;
  assign read_go    = pop && !row_zero && !fill_now;
  assign write_go   = (state == WRITE) && !load_go;
  assign map_go     = (state == MAP) && !load_go;
  assign fifo_pop   = pop;

  always_comb begin
    state_next = state;
    case (state)
      FETCH: begin
        if (pop) begin
          state_next = row_zero ? MAP : WRITE;
        end
      end
      WRITE: begin
        if (write_go) begin
          state_next = fill ? DONE : LABEL;
        end
      end
      LABEL: begin
        state_next = MAP;
      end
      MAP: begin
        if (map_go) begin
          state_next = NUC_READ;
        end
      end
      NUC_READ: begin
        state_next = NUC_DATA;
      end
      NUC_DATA: begin
        state_next = DONE;
      end
      DONE: begin
        if (pop) begin
          state_next = row_zero ? MAP : WRITE;
        end else if (ack) begin
          state_next = FETCH;
        end
      end
      default: begin
        state_next = FETCH;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FETCH;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_in     <= 8'd0;
      word_address <= 10'd0;
      lane         <= 3'd0;
      pass_through <= 1'b0;
      fill         <= 1'b0;
    end else if (pop) begin
      label_in     <= fifo_label;
      word_address <= label_address[12:3];
      lane         <= label_address[2:0];
      pass_through <= row_zero;
      fill         <= fill_now && !row_zero;
    end
  end

  // sram capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 64'd0;
    end else if (state == LABEL || state == NUC_DATA) begin
      word_q <= ram_dout;
    end
  end

  // label to point
  assign lane_label = word_q[8*lane +: 8];
  assign label_out  = pass_through ? label_in : lane_label;

  always_comb begin
    case (cell_mod)
      2'd0: begin
        sign_i = label_out[1];
        sign_q = label_out[0];
        point  = 6'd0;
      end
      2'd1: begin
        sign_i = label_out[3];
        sign_q = label_out[2];
        point  = {4'd0, label_out[1:0]};
      end
      2'd2: begin
        sign_i = label_out[5];
        sign_q = label_out[4];
        point  = {2'd0, label_out[3:0]};
      end
      default: begin
        sign_i = label_out[7];
        sign_q = label_out[6];
        point  = label_out[5:0];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_i   <= 1'b0;
      negate_q   <= 1'b0;
      upper_half <= 1'b0;
    end else if (map_go) begin
      negate_i   <= sign_i;
      negate_q   <= sign_q;
      upper_half <= point[0];
    end
  end

  // sram port
  // the loader goes first and works while rst_n holds the datapath, so
  // these flops take ld_rst_n and test rst_n only for the datapath commands
  always_ff @(posedge clk) begin
    if (!ld_rst_n) begin
      ram_men   <= 1'b0;
      ram_wen   <= 1'b0;
      ram_ren   <= 1'b0;
      ram_addr  <= 10'd0;
      din_half  <= 32'd0;
      byte_mask <= 8'd0;
    end else if (load_go) begin
      ram_men   <= 1'b1;
      ram_wen   <= 1'b1;
      ram_ren   <= 1'b0;
      ram_addr  <= {NUC_WORDS, nuc_addr[5:1]};
      din_half  <= {8'd0, nuc_data};
      byte_mask <= nuc_addr[0] ? 8'b0111_0000 : 8'b0000_0111;
    end else if (!rst_n) begin
      ram_men   <= 1'b0;
      ram_wen   <= 1'b0;
      ram_ren   <= 1'b0;
    end else if (read_go) begin
      ram_men   <= 1'b1;
      ram_wen   <= 1'b0;
      ram_ren   <= 1'b1;
      ram_addr  <= label_address[12:3];
    end else if (write_go) begin
      ram_men   <= 1'b1;
      ram_wen   <= 1'b1;
      ram_ren   <= 1'b0;
      ram_addr  <= word_address;
      din_half  <= {4{label_in}};
      byte_mask <= 8'b0000_0001 << lane;
    end else if (map_go) begin
      ram_men   <= 1'b1;
      ram_wen   <= 1'b0;
      ram_ren   <= 1'b1;
      ram_addr  <= {NUC_WORDS, point[5:1]};
    end else begin
      ram_men   <= 1'b0;
      ram_wen   <= 1'b0;
      ram_ren   <= 1'b0;
    end
  end

  // labels and nuc points repeat every 32 bits and are written in whole
  // bytes, so half the data flops and one mask flop per byte suffice
  assign ram_din = {din_half, din_half};

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign ram_bm[8*b +: 8] = {8{byte_mask[b]}};
  end

  // framer answer
  assign point_i = upper_half ? word_q[43:32] : word_q[11:0];
  assign point_q = upper_half ? word_q[55:44] : word_q[23:12];
  assign cell_i  = fill ? 12'd0 : (negate_i ? 12'd0 - point_i : point_i);
  assign cell_q  = fill ? 12'd0 : (negate_q ? 12'd0 - point_q : point_q);

  assign answer_go = (req || req_pending) && (state == DONE) && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      i_out <= 12'd0;
      q_out <= 12'd0;
    end else begin
      ack <= answer_go;
      if (answer_go) begin
        i_out <= cell_i;
        q_out <= cell_q;
      end
    end
  end

  // A request survives the datapath hold of a stop and is answered after the
  // next start, because the framer may not ask again until it is answered.
  always_ff @(posedge clk or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      req_pending <= 1'b0;
    end else begin
      req_pending <= (req || req_pending) && !answer_go;
    end
  end

  // late answer flag
  // The wait is counted from the request, and only after the first answer
  // since the datapath left reset, so that the first cells after a start
  // never set the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released   <= 1'b0;
      answered   <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      released <= 1'b1;
      if (ack) begin
        answered <= 1'b1;
      end
      if (req) begin
        wait_count <= 3'd1;
      end else if (req_pending && wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  assign late_answer = answer_go && answered && !req && (wait_count >= 3'd5);

  // The flag is on the loader reset, so that it holds while the datapath is
  // held in STOPPED, and clears on the first cycle after the datapath release.
  always_ff @(posedge clk or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      release_seen <= 1'b0;
      late         <= 1'b0;
    end else begin
      release_seen <= released;
      if (released && !release_seen) begin
        late <= 1'b0;
      end else if (late_answer) begin
        late <= 1'b1;
      end
    end
  end

endmodule
