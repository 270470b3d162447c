module bch_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        code_long,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_nbytes,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_nbytes,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
);

  // product of the minimal polynomials of alpha^1, alpha^3 .. alpha^23, computed offline in python
  localparam logic [192:0] GENERATOR_LONG  = 193'h1_4e26_0e83_845c_511c_50cf_2cd8_dc35_0889_0347_85f7_6602_55e7;
  localparam logic [168:0] GENERATOR_SHORT = 169'h1_4062_dbea_9869_b262_cd23_a390_6952_8fe7_d7d1_1905_a5;

  localparam int DEGREE_LONG  = 192;
  localparam int DEGREE_SHORT = 168;

  // row i lists the feedback bits that reach remainder bit i in one 32-bit step
  function automatic logic [191:0][31:0] step_rows(input logic [192:0] generator, input int degree);
    logic [192:0]       column;
    logic [192:0]       low_part;
    logic [191:0][31:0] rows;
    low_part = '0;
    for (int i = 0; i < degree; i++) begin
      low_part[i] = generator[i];
    end
    rows   = '0;
    column = low_part;
    for (int j = 0; j < 32; j++) begin
      for (int i = 0; i < degree; i++) begin
        rows[i][j] = column[i];
      end
      column = column << 1;
      if (column[degree]) begin
        column = column ^ low_part;
      end
      column[degree] = 1'b0;
    end
    return rows;
  endfunction

  localparam logic [191:0][31:0] ROWS_LONG  = step_rows(GENERATOR_LONG, DEGREE_LONG);
  localparam logic [191:0][31:0] ROWS_SHORT = step_rows({24'd0, GENERATOR_SHORT}, DEGREE_SHORT);

  typedef enum logic [1:0] {
    INFO,
    TAIL,
    PARITY
  } phase_t;

  phase_t       phase;
  logic [191:0] remainder;
  logic [23:0]  tail_data;
  logic [1:0]   tail_count;
  logic [2:0]   parity_count;

  logic         out_free;
  logic         accept;
  logic         byte_step;
  logic [191:0] start_value;
  logic [31:0]  feedback_long;
  logic [31:0]  feedback_short;
  logic [191:0] base_long;
  logic [167:0] base_short;
  logic [191:0] next_long;
  logic [167:0] next_short;
  logic [191:0] stepped;

  assign out_free  = !out_valid || out_ready;
  assign in_ready  = (phase == INFO) && out_free;
  assign accept    = in_valid && in_ready;
  assign byte_step = (phase == TAIL);

  assign start_value = (in_first && !byte_step) ? 192'd0 : remainder;

  // a partial last beat is stepped one byte a cycle through the first eight columns of the network
  always_comb begin
    if (byte_step) begin
      feedback_long  = {24'd0, start_value[191:184] ^ tail_data[23:16]};
      feedback_short = {24'd0, start_value[167:160] ^ tail_data[23:16]};
      base_long      = start_value << 8;
      base_short     = start_value[167:0] << 8;
    end else begin
      feedback_long  = start_value[191:160] ^ in_data;
      feedback_short = start_value[167:136] ^ in_data;
      base_long      = start_value << 32;
      base_short     = start_value[167:0] << 32;
    end
  end

  always_comb begin
    for (int i = 0; i < DEGREE_LONG; i++) begin
      next_long[i] = base_long[i] ^ (^(feedback_long & ROWS_LONG[i]));
    end
    for (int i = 0; i < DEGREE_SHORT; i++) begin
      next_short[i] = base_short[i] ^ (^(feedback_short & ROWS_SHORT[i]));
    end
  end

  assign stepped = code_long ? next_long : {24'd0, next_short};

  // remainder and sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= INFO;
      remainder    <= '0;
      tail_data    <= '0;
      tail_count   <= '0;
      parity_count <= '0;
    end else begin
      case (phase)
        INFO: begin
          if (accept) begin
            if (in_last && (in_nbytes != 3'd4)) begin
              remainder  <= start_value;
              tail_data  <= in_data[31:8];
              tail_count <= in_nbytes[1:0];
              phase      <= TAIL;
            end else begin
              remainder <= stepped;
              if (in_last) begin
                phase <= PARITY;
              end
            end
          end
        end

        TAIL: begin
          remainder  <= stepped;
          tail_data  <= tail_data << 8;
          tail_count <= tail_count - 2'd1;
          if (tail_count == 2'd1) begin
            phase <= PARITY;
          end
        end

        default: begin
          if (out_free) begin
            remainder    <= remainder << 32;
            parity_count <= parity_count + 3'd1;
            if (parity_count == 3'd5) begin
              parity_count <= '0;
              phase        <= INFO;
            end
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
      out_last   <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      if (accept) begin
        out_data   <= in_data;
        out_nbytes <= in_nbytes;
        out_last   <= 1'b0;
        out_valid  <= 1'b1;
      end else if ((phase == PARITY) && out_free) begin
        out_data   <= code_long ? remainder[191:160] : remainder[167:136];
        out_nbytes <= (!code_long && (parity_count == 3'd5)) ? 3'd1 : 3'd4;
        out_last   <= (parity_count == 3'd5);
        out_valid  <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
