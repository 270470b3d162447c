module cell_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       push,
  input  logic [7:0] wr_data,
  output logic       full,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       pop,
  input  logic       done,
  output logic [7:0] rd_data,
  output logic       empty,
  output logic       wr_drained
);

  logic [7:0] entry [16];

  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_at_wr;

  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_at_rd;

  logic [4:0] done_bin;
  logic [4:0] done_bin_next;
  logic [4:0] done_gray;
  logic [4:0] done_gray_at_wr;

  // write side
  assign full        = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
  assign wr_bin_next = wr_bin + {4'd0, push & ~full};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[4:1]};
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        entry[i] <= 8'd0;
      end
    end else if (push && !full) begin
      entry[wr_bin[3:0]] <= wr_data;
    end
  end

  // read side
  assign empty       = (rd_gray == wr_gray_at_rd);
  assign rd_bin_next = rd_bin + {4'd0, pop & ~empty};

  // the entry under the read pointer is stable once the synchronized write pointer has passed it
  assign rd_data = entry[rd_bin[3:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[4:1]};
    end
  end

  // finished entries
  // The reader counts an entry again once the interleaver has answered the
  // cell that it made from it. The write side compares that count, not the
  // read pointer, for the drain, so that it never sees an entry as gone
  // while its cell is still in the interleaver.
  assign done_bin_next = done_bin + {4'd0, done};
  assign wr_drained    = (wr_gray == done_gray_at_wr);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      done_bin  <= 5'd0;
      done_gray <= 5'd0;
    end else begin
      done_bin  <= done_bin_next;
      done_gray <= done_bin_next ^ {1'b0, done_bin_next[4:1]};
    end
  end

  // pointer crossings
  for (genvar i = 0; i < 5; i++) begin : u_pointer_sync
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );

    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );

    sync_2ff u_done_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (done_gray[i]),
      .q     (done_gray_at_wr[i])
    );
  end

endmodule
