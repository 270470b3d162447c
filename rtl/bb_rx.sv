module bb_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_enable,
  input  logic [7:0]  k_groups,
  input  logic        code_long,
  input  logic [31:0] bb_tdata,
  input  logic [3:0]  bb_tkeep,
  input  logic        bb_tvalid,
  input  logic        bb_tlast,
  output logic        bb_tready,
  output logic [31:0] out_data,
  output logic [2:0]  out_nbytes,
  output logic        out_first,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        idle,
  output logic [15:0] length_errors,
  output logic [31:0] frame_count
);

  typedef enum logic [1:0] {
    WAIT,
    PASS,
    PAD,
    DROP
  } mode_t;

  // frame length from the code, static while running
  logic [13:0] frame_bytes;
  logic [11:0] last_index;
  logic [2:0]  last_bytes;
  logic [3:0]  last_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bytes <= '0;
      last_index  <= '0;
      last_bytes  <= '0;
      last_keep   <= '0;
    end else begin
      frame_bytes <= ({6'd0, k_groups} << 5) + ({6'd0, k_groups} << 3) + ({6'd0, k_groups} << 2)
                   + {6'd0, k_groups} - (code_long ? 14'd24 : 14'd21);
      last_index  <= 12'((frame_bytes - 14'd1) >> 2);
      case (frame_bytes[1:0])
        2'd1: begin
          last_bytes <= 3'd1;
          last_keep  <= 4'b1000;
        end
        2'd2: begin
          last_bytes <= 3'd2;
          last_keep  <= 4'b1100;
        end
        2'd3: begin
          last_bytes <= 3'd3;
          last_keep  <= 4'b1110;
        end
        default: begin
          last_bytes <= 3'd4;
          last_keep  <= 4'b1111;
        end
      endcase
    end
  end

  // port registers
  logic [31:0] port_data;
  logic [3:0]  port_keep;
  logic        port_last;
  logic        port_tvalid;
  logic        ready_seen;
  logic        port_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data   <= '0;
      port_keep   <= '0;
      port_last   <= 1'b0;
      port_tvalid <= 1'b0;
      ready_seen  <= 1'b0;
    end else begin
      port_data   <= bb_tdata;
      port_keep   <= bb_tkeep;
      port_last   <= bb_tlast;
      port_tvalid <= bb_tvalid;
      ready_seen  <= bb_tready;
    end
  end

  assign port_beat = port_tvalid && ready_seen;

  // skid entries behind the port registers
  logic [31:0] held_data [2];
  logic [3:0]  held_keep [2];
  logic        held_last [2];
  logic [1:0]  held_count;

  logic        source_valid;
  logic [31:0] source_data;
  logic [3:0]  source_keep;
  logic        source_last;
  logic        consume;
  logic        push;
  logic [1:0]  held_next;

  assign source_valid = (held_count != 2'd0) || port_beat;
  assign source_data  = (held_count != 2'd0) ? held_data[0] : port_data;
  assign source_keep  = (held_count != 2'd0) ? held_keep[0] : port_keep;
  assign source_last  = (held_count != 2'd0) ? held_last[0] : port_last;

  assign push = port_beat && !((held_count == 2'd0) && consume);

  always_comb begin
    held_next = held_count;
    if ((held_count != 2'd0) && consume) begin
      held_next = held_next - 2'd1;
    end
    if (push) begin
      held_next = held_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data[0] <= '0;
      held_data[1] <= '0;
      held_keep[0] <= '0;
      held_keep[1] <= '0;
      held_last[0] <= 1'b0;
      held_last[1] <= 1'b0;
      held_count   <= '0;
    end else begin
      held_count <= held_next;
      if ((held_count != 2'd0) && consume) begin
        held_data[0] <= held_data[1];
        held_keep[0] <= held_keep[1];
        held_last[0] <= held_last[1];
      end
      if (push) begin
        if (held_next == 2'd1) begin
          held_data[0] <= port_data;
          held_keep[0] <= port_keep;
          held_last[0] <= port_last;
        end else begin
          held_data[1] <= port_data;
          held_keep[1] <= port_keep;
          held_last[1] <= port_last;
        end
      end
    end
  end

  // bb_tready is registered, so the current ready counts as a beat already on its way. With input
  // disabled only every second beat is taken, which lets the port register show tlast first.
  logic port_open;
  logic open_after;
  logic room;

  assign open_after = port_beat ? !port_last : port_open;
  assign room       = (held_next + {1'b0, bb_tready}) <= 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      bb_tready <= 1'b0;
    end else begin
      port_open <= open_after;
      bb_tready <= room && (input_enable || (open_after && !bb_tready));
    end
  end

  // frame length check
  mode_t       mode;
  logic [11:0] beat_index;
  logic        out_free;
  logic        passing;
  logic        at_end;
  logic        emit;
  logic [31:0] masked;

  assign out_free = !out_valid || out_ready;
  assign passing  = (mode == WAIT) || (mode == PASS);
  assign at_end   = (beat_index == last_index);
  assign consume  = source_valid && ((passing && out_free) || (mode == DROP));
  assign emit     = out_free && ((passing && source_valid) || (mode == PAD));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      masked[8*lane +: 8] = source_keep[lane] ? source_data[8*lane +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= WAIT;
      beat_index    <= '0;
      length_errors <= '0;
      frame_count   <= '0;
    end else begin
      if (emit) begin
        beat_index <= at_end ? 12'd0 : beat_index + 12'd1;
      end

      case (mode)
        WAIT, PASS: begin
          if (consume) begin
            mode <= PASS;
            if (source_last) begin
              frame_count <= frame_count + 32'd1;
            end
            if (at_end) begin
              if (!source_last) begin
                mode <= DROP;
              end else begin
                mode <= WAIT;
              end
              if ((!source_last || (source_keep != last_keep)) && (length_errors != 16'hffff)) begin
                length_errors <= length_errors + 16'd1;
              end
            end else if (source_last) begin
              mode <= PAD;
              if (length_errors != 16'hffff) begin
                length_errors <= length_errors + 16'd1;
              end
            end
          end
        end

        PAD: begin
          if (emit && at_end) begin
            mode <= WAIT;
          end
        end

        default: begin
          if (consume && source_last) begin
            mode        <= WAIT;
            frame_count <= frame_count + 32'd1;
          end
        end
      endcase
    end
  end

  // output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data   <= '0;
      out_nbytes <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      if (emit) begin
        out_data   <= (mode == PAD) ? 32'd0 : masked;
        out_nbytes <= at_end ? last_bytes : 3'd4;
        out_first  <= (beat_index == 12'd0);
        out_last   <= at_end;
        out_valid  <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign idle = (mode == WAIT) && (held_count == 2'd0) && !port_beat && !out_valid && !bb_tready;

endmodule
