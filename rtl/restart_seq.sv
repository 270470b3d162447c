module restart_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       cell_rst_seen,
  input  logic       rate_sel,
  input  logic       mux_running,
  input  logic       rate_active,
  input  logic       cell_ack,
  input  logic       drain_done,
  output logic [1:0] state,
  output logic       readers_run,
  output logic       reader_restart,
  output logic       fifo_wr_rst,
  output logic       cell_hold,
  output logic       input_enable
);

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] START   = 2'd1;
  localparam logic [1:0] RUN     = 2'd2;
  localparam logic [1:0] DRAIN   = 2'd3;

  logic reset_wait;
  logic resume_drain;
  logic stop_wait;
  logic mux_ready;

  assign mux_ready = mux_running && (rate_active == rate_sel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STOPPED;
      reset_wait     <= 1'b0;
      resume_drain   <= 1'b0;
      stop_wait      <= 1'b0;
      readers_run    <= 1'b0;
      reader_restart <= 1'b0;
      fifo_wr_rst    <= 1'b1;
      cell_hold      <= 1'b1;
      input_enable   <= 1'b0;
    end else begin
      reader_restart <= 1'b0;
      case (state)
        STOPPED: begin
          if (enable) begin
            state        <= START;
            resume_drain <= 1'b0;
          end
        end

        START: begin
          // cell_ack must be seen low before the hold is dropped, so that a
          // stale acknowledge from before the hold cannot end START
          if (reset_wait) begin
            if (!cell_rst_seen) begin
              reset_wait <= 1'b0;
            end
          end else if (cell_hold) begin
            if (mux_ready && !cell_ack) begin
              cell_hold <= 1'b0;
            end
          end else if (cell_ack) begin
            state          <= resume_drain ? DRAIN : RUN;
            readers_run    <= 1'b1;
            reader_restart <= 1'b1;
            fifo_wr_rst    <= 1'b0;
            input_enable   <= !resume_drain;
          end
        end

        RUN: begin
          if (cell_rst_seen) begin
            state          <= START;
            reset_wait     <= 1'b1;
            resume_drain   <= 1'b0;
            readers_run    <= 1'b0;
            reader_restart <= 1'b1;
            fifo_wr_rst    <= 1'b1;
            cell_hold      <= 1'b1;
          end else if (!enable) begin
            state        <= DRAIN;
            input_enable <= 1'b0;
          end
        end

        // STOPPED follows only once the CELL side has acknowledged the
        // hold, because the stopped-only writes change what the CELL
        // datapath reads while it still runs
        default: begin
          if (cell_rst_seen) begin
            state          <= START;
            reset_wait     <= 1'b1;
            resume_drain   <= 1'b1;
            stop_wait      <= 1'b0;
            readers_run    <= 1'b0;
            reader_restart <= 1'b1;
            fifo_wr_rst    <= 1'b1;
            cell_hold      <= 1'b1;
          end else if (stop_wait) begin
            if (!cell_ack) begin
              state     <= STOPPED;
              stop_wait <= 1'b0;
            end
          end else if (drain_done) begin
            stop_wait   <= 1'b1;
            readers_run <= 1'b0;
            fifo_wr_rst <= 1'b1;
            cell_hold   <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
