module cell_reader #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        restart,
  input  logic        code_long,
  input  logic [7:0]  k_groups,
  input  logic [1:0]  cell_mod,
  input  logic        cw_valid,
  input  logic        cw_slot,
  output logic        cw_take,
  output logic        cw_done,
  output logic        word_req,
  output logic [8:0]  word_row,
  output logic [2:0]  word_strip,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  output logic        perm_req,
  output logic [7:0]  perm_group,
  input  logic [7:0]  perm_data,
  input  logic        perm_valid,
  output logic        push,
  output logic [7:0]  label,
  input  logic        full
);

  // cells per codeword, indexed by {code_long, cell_mod}
  localparam int unsigned CELLS [8] = '{8100, 4050, 2700, 2025, 32400, 16200, 10800, 8100};

  // The code and modulation come from the CFG registers at the west edge and
  // change only while the block is stopped. A local copy keeps that wire out
  // of the column logic's paths.
  logic [2:0] code_mode;
  logic       type_b;
  logic       type_b_pair;
  logic [3:0] eta;

  // Type B block interleaver pairs of A/322 section 6.2.3, by code length,
  // modulation and rate in information groups (3 or 12 per fifteenth)
  always_comb begin
    case ({code_long, cell_mod})
      3'b0_00: type_b_pair = k_groups inside {8'd18, 8'd21, 8'd27};
      3'b0_01: type_b_pair = k_groups inside {8'd18, 8'd21, 8'd27, 8'd33, 8'd39};
      3'b0_10: type_b_pair = k_groups inside {8'd18, 8'd21, 8'd27};
      3'b0_11: type_b_pair = k_groups inside {8'd18, 8'd33};
      3'b1_00: type_b_pair = 1'b0;
      3'b1_01: type_b_pair = k_groups inside {8'd96, 8'd108};
      3'b1_10: type_b_pair = k_groups inside {8'd84, 8'd108, 8'd120, 8'd156};
      default: type_b_pair = k_groups inside {8'd72, 8'd84, 8'd96, 8'd120, 8'd132, 8'd156};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_mode <= 3'd0;
      type_b    <= 1'b0;
    end else begin
      code_mode <= {code_long, cell_mod};
      type_b    <= type_b_pair;
    end
  end

  assign eta = {1'b0, code_mode[1:0], 1'b0} + 4'd2;

  // column segments
  // Part 1 of the block interleaver holds floor(groups / eta) whole groups
  // per column and part 2 the rest of the codeword. In Type A column b reads
  // a run of consecutive groups in part 1 and then its own run of part 2. In
  // Type B column b reads every eta-th group from group b in part 1, and in
  // part 2 every column reads the same words, bit b of each eta.
  logic [7:0] start_group [8];
  logic [7:0] end_group [8];
  logic [7:0] part2_group [8];
  logic [2:0] part2_strip [8];
  logic [5:0] part2_bit [8];
  logic [7:0] part2_end_group [8];
  logic [2:0] part2_end_strip [8];
  logic       part2_used;
  logic [7:0] active;

  logic       part2_used_of [8];

  for (genvar k = 0; k < 8; k++) begin : u_part2_mode
    localparam int unsigned GROUPS = (k >= 4) ? 180 : 45;
    localparam int unsigned ETA    = 2 * ((k % 4) + 1);
    localparam int unsigned ROWS1  = (GROUPS / ETA) * 360;

    assign part2_used_of[k] = (ETA * ROWS1 != GROUPS * 360);
  end

  assign part2_used = part2_used_of[code_mode];

  for (genvar b = 0; b < 8; b++) begin : u_column
    logic [7:0] start_group_of [8];
    logic [7:0] end_group_of [8];
    logic [7:0] part2_group_of [8];
    logic [2:0] part2_strip_of [8];
    logic [5:0] part2_bit_of [8];
    logic [7:0] part2_end_group_of [8];
    logic [2:0] part2_end_strip_of [8];
    logic [7:0] end_group_b_of [8];
    logic [7:0] part2_group_b_of [8];
    logic [7:0] groups_of [8];

    for (genvar k = 0; k < 8; k++) begin : u_mode
      localparam int unsigned GROUPS = (k >= 4) ? 180 : 45;
      localparam int unsigned ETA    = 2 * ((k % 4) + 1);
      localparam int unsigned WIDTH1 = GROUPS / ETA;
      localparam int unsigned ROWS2  = (GROUPS * 360 - ETA * WIDTH1 * 360) / ETA;
      localparam int unsigned FIRST2 = ETA * WIDTH1 * 360 + b * ROWS2;
      localparam int unsigned LIMIT2 = FIRST2 + ROWS2;

      assign start_group_of[k]     = 8'(b * WIDTH1);
      assign end_group_of[k]       = 8'((b + 1) * WIDTH1);
      assign part2_group_of[k]     = 8'(FIRST2 / 360);
      assign part2_strip_of[k]     = 3'((FIRST2 % 360) / 64);
      assign part2_bit_of[k]       = 6'((FIRST2 % 360) % 64);
      assign part2_end_group_of[k] = 8'(LIMIT2 / 360);
      assign part2_end_strip_of[k] = 3'(((LIMIT2 % 360) + 63) / 64);
      assign end_group_b_of[k]     = 8'(b + ETA * WIDTH1);
      assign part2_group_b_of[k]   = 8'(ETA * WIDTH1);
      assign groups_of[k]          = 8'(GROUPS);
    end

    assign start_group[b]     = type_b ? 8'(b) : start_group_of[code_mode];
    assign end_group[b]       = type_b ? end_group_b_of[code_mode] : end_group_of[code_mode];
    assign part2_group[b]     = type_b ? part2_group_b_of[code_mode] : part2_group_of[code_mode];
    assign part2_strip[b]     = type_b ? 3'd0 : part2_strip_of[code_mode];
    assign part2_bit[b]       = type_b ? 6'(b) : part2_bit_of[code_mode];
    assign part2_end_group[b] = type_b ? groups_of[code_mode] : part2_end_group_of[code_mode];
    assign part2_end_strip[b] = type_b ? 3'd0 : part2_end_strip_of[code_mode];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 8'h03;
    end else begin
      case (code_mode[1:0])
        2'd0:    active <= 8'h03;
        2'd1:    active <= 8'h0f;
        2'd2:    active <= 8'h3f;
        default: active <= 8'hff;
      endcase
    end
  end

  // codeword state
  logic        walking;
  logic        slot;
  logic        done_sent;
  logic [14:0] cells_left;
  logic        stream_odd;
  logic        start;
  logic        step;
  logic        mine;
  logic        all_fetched;

  // column state
  logic [63:0] current_word [8];
  logic [5:0]  offset [8];
  logic [7:0]  current_valid;
  logic [7:0]  current_short;
  logic [7:0]  current_wide;
  logic [63:0] next_word [8];
  logic [7:0]  next_valid;
  logic [7:0]  next_short;
  logic [7:0]  next_wide;
  logic [5:0]  next_first [8];
  logic [7:0]  in_part2;
  logic [7:0]  part2_next;
  logic [7:0]  pi [8];
  logic [7:0]  pi_valid;
  logic [7:0]  fetch_group [8];
  logic [2:0]  fetch_strip [8];
  logic [7:0]  fetching;

  logic [7:0]  column_bit;
  logic [6:0]  advanced [8];
  logic [6:0]  word_bits [8];
  logic [5:0]  carry [8];
  logic [7:0]  group_step [8];
  logic [7:0]  at_last;
  logic [7:0]  load_current;
  logic [7:0]  word_arrival;
  logic [7:0]  word_load;
  logic        shared_fetch;
  logic        shared_busy;
  logic [7:0]  perm_arrival;
  logic [7:0]  word_wanted;
  logic [7:0]  word_urgent;
  logic [7:0]  perm_wanted;
  logic [7:0]  formed;
  logic [7:0]  fetch_end_group [8];
  logic [2:0]  fetch_end_strip [8];

  // request selection
  logic [2:0]  word_column;
  logic [2:0]  word_pick;
  logic [2:0]  perm_column;
  logic [2:0]  perm_pick;

  assign start       = ~walking & run & cw_valid & ~restart;
  assign mine        = (stream_odd == CHANNEL[0]);
  assign step        = walking & (&(current_valid | ~active)) & ~(mine & full);
  assign all_fetched = ~|fetching;

  // In Type B part 2 column 0 alone fetches, and each word it receives is
  // loaded into every column. Fetching per column would cost eta words a word
  // and slow the walk below the cell rate. The next word is asked for only
  // when every column has moved onto the current one.
  assign shared_fetch = type_b & in_part2[0];
  assign shared_busy  = shared_fetch & (|(next_valid & active) | |(fetching & 8'hfe));

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      column_bit[b]   = current_word[b][offset[b]];
      advanced[b]     = {1'b0, offset[b]} + (current_wide[b] ? {3'd0, eta} : 7'd1);
      word_bits[b]    = current_short[b] ? 7'd40 : 7'd64;
      at_last[b]      = advanced[b] >= word_bits[b];
      carry[b]        = 6'(advanced[b] - word_bits[b]);
      group_step[b]   = (type_b && !in_part2[b]) ? {4'd0, eta} : 8'd1;
      load_current[b] = next_valid[b] & (~current_valid[b] | (step & at_last[b]));
      word_arrival[b] = word_req & word_valid & (word_column == 3'(b));
      word_load[b]    = word_arrival[b] | ((b != 0) & shared_fetch & word_arrival[0] & active[b]);
      perm_arrival[b] = perm_req & perm_valid & (perm_column == 3'(b));
      word_wanted[b]  = walking & fetching[b] & pi_valid[b] & ~next_valid[b] & ~word_arrival[b]
                        & ~((b == 0) & shared_busy);
      word_urgent[b]  = word_wanted[b] & ~current_valid[b];
      perm_wanted[b]  = walking & fetching[b] & ~pi_valid[b] & ~perm_arrival[b];
      fetch_end_group[b] = in_part2[b] ? part2_end_group[b] : end_group[b];
      fetch_end_strip[b] = in_part2[b] ? part2_end_strip[b] : 3'd0;
    end
  end

  // lowest column first, a starved column ahead of a prefetch
  always_comb begin
    word_pick = 3'd0;
    perm_pick = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (word_wanted[b]) begin
        word_pick = 3'(b);
      end
      if (perm_wanted[b]) begin
        perm_pick = 3'(b);
      end
    end
    for (int b = 7; b >= 0; b--) begin
      if (word_urgent[b]) begin
        word_pick = 3'(b);
      end
    end
  end

  // label, y0 in the most significant used bit
  always_comb begin
    case (code_mode[1:0])
      2'd0:    formed = {6'd0, column_bit[0], column_bit[1]};
      2'd1:    formed = {4'd0, column_bit[0], column_bit[1], column_bit[2], column_bit[3]};
      2'd2:    formed = {2'd0, column_bit[0], column_bit[1], column_bit[2], column_bit[3],
                         column_bit[4], column_bit[5]};
      default: formed = {column_bit[0], column_bit[1], column_bit[2], column_bit[3],
                         column_bit[4], column_bit[5], column_bit[6], column_bit[7]};
    endcase
  end

  // codeword handshake and walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      slot       <= 1'b0;
      done_sent  <= 1'b0;
      cells_left <= 15'd0;
      stream_odd <= 1'b0;
      cw_take    <= 1'b0;
      cw_done    <= 1'b0;
    end else if (restart) begin
      walking    <= 1'b0;
      stream_odd <= 1'b0;
      cw_take    <= 1'b0;
      cw_done    <= 1'b0;
    end else begin
      cw_take <= start;
      cw_done <= walking & all_fetched & ~done_sent;

      if (start) begin
        walking    <= 1'b1;
        slot       <= cw_slot;
        done_sent  <= 1'b0;
        cells_left <= 15'(CELLS[code_mode] - 1);
      end else begin
        if (walking && all_fetched) begin
          done_sent <= 1'b1;
        end
        if (step) begin
          cells_left <= cells_left - 15'd1;
          stream_odd <= ~stream_odd;
          if (cells_left == 15'd0) begin
            walking <= 1'b0;
          end
        end
      end
    end
  end

  // cell output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push  <= 1'b0;
      label <= 8'd0;
    end else begin
      push  <= step & mine & ~restart;
      label <= formed;
    end
  end

  // word port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_req    <= 1'b0;
      word_row    <= 9'd0;
      word_strip  <= 3'd0;
      word_column <= 3'd0;
    end else if (restart) begin
      word_req <= 1'b0;
    end else if (!word_req || word_valid) begin
      word_req    <= |word_wanted;
      word_row    <= {slot, pi[word_pick]};
      word_strip  <= fetch_strip[word_pick];
      word_column <= word_pick;
    end
  end

  // permutation port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perm_req    <= 1'b0;
      perm_group  <= 8'd0;
      perm_column <= 3'd0;
    end else if (restart) begin
      perm_req <= 1'b0;
    end else if (!perm_req || perm_valid) begin
      perm_req    <= |perm_wanted;
      perm_group  <= fetch_group[perm_pick];
      perm_column <= perm_pick;
    end
  end

  // columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 8'd0;
      current_short <= 8'd0;
      current_wide  <= 8'd0;
      next_valid    <= 8'd0;
      next_short    <= 8'd0;
      next_wide     <= 8'd0;
      pi_valid      <= 8'd0;
      fetching      <= 8'd0;
      in_part2      <= 8'd0;
      part2_next    <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        current_word[b] <= 64'd0;
        offset[b]       <= 6'd0;
        next_word[b]    <= 64'd0;
        next_first[b]   <= 6'd0;
        pi[b]           <= 8'd0;
        fetch_group[b]  <= 8'd0;
        fetch_strip[b]  <= 3'd0;
      end
    end else if (start) begin
      current_valid <= 8'd0;
      next_valid    <= 8'd0;
      pi_valid      <= 8'd0;
      fetching      <= active;
      in_part2      <= 8'd0;
      part2_next    <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        offset[b]      <= 6'd0;
        fetch_group[b] <= start_group[b];
        fetch_strip[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (perm_arrival[b]) begin
          pi[b]       <= perm_data;
          pi_valid[b] <= 1'b1;
        end

        // fetch pointer steps one word per arrival, and from the end of
        // part 1 to the column's start in part 2
        if (word_load[b]) begin
          next_word[b]  <= word_data;
          next_valid[b] <= 1'b1;
          next_short[b] <= (word_strip == 3'd5);
          next_wide[b]  <= type_b & in_part2[b];
          next_first[b] <= part2_next[b] ? part2_bit[b] : 6'd0;
          part2_next[b] <= 1'b0;
        end else if (load_current[b]) begin
          next_valid[b] <= 1'b0;
        end

        if (word_arrival[b]) begin
          if (fetch_strip[b] == 3'd5) begin
            pi_valid[b] <= 1'b0;
            if (fetch_group[b] + group_step[b] != fetch_end_group[b] || fetch_end_strip[b] != 3'd0) begin
              fetch_group[b] <= fetch_group[b] + group_step[b];
              fetch_strip[b] <= 3'd0;
            end else if (!in_part2[b] && part2_used) begin
              fetch_group[b] <= part2_group[b];
              fetch_strip[b] <= part2_strip[b];
              in_part2[b]    <= 1'b1;
              part2_next[b]  <= 1'b1;
              fetching[b]    <= !type_b || b == 0;
            end else begin
              fetching[b] <= 1'b0;
            end
          end else begin
            fetch_strip[b] <= fetch_strip[b] + 3'd1;
            fetching[b]    <= (fetch_group[b] != fetch_end_group[b]) || (fetch_strip[b] + 3'd1 != fetch_end_strip[b]);
          end
        end

        if (load_current[b]) begin
          current_word[b]  <= next_word[b];
          current_short[b] <= next_short[b];
          current_wide[b]  <= next_wide[b];
          current_valid[b] <= 1'b1;
        end else if (step && at_last[b]) begin
          current_valid[b] <= 1'b0;
        end

        // a wide step can run past the word, and the overrun carries into
        // the next one, also when that word arrives late
        if (load_current[b]) begin
          offset[b] <= next_first[b] + (current_valid[b] ? carry[b] : offset[b]);
        end else if (step) begin
          offset[b] <= at_last[b] ? carry[b] : advanced[b][5:0];
        end
      end
    end
  end

endmodule
