module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic [1:0]  run_state,
  input  logic        cell_running,
  input  logic        rate_active,
  input  logic        rate_sel,
  input  logic [15:0] length_errors,
  input  logic [31:0] frame_count,
  input  logic        cell_ld_in_reset,
  input  logic        nuc_ack_a_toggle,
  input  logic        nuc_ack_b_toggle,
  input  logic        late_a,
  input  logic        late_b,
  output logic        ctrl_enable,
  output logic        rate_wr,
  output logic        rate_wdata,
  output logic [7:0]  k_groups,
  output logic [6:0]  q1,
  output logic [6:0]  q2,
  output logic        code_long,
  output logic        type_a,
  output logic [1:0]  cell_mod,
  output logic [6:0]  ti_rows,
  output logic        tbl_wr_toggle,
  output logic [8:0]  tbl_wr_addr,
  output logic [31:0] tbl_wr_data,
  output logic        nuc_req_toggle,
  output logic [5:0]  nuc_addr,
  output logic [23:0] nuc_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    NUC_WAIT,
    WRITE_RESP,
    READ_RESP
  } access_t;

  access_t     access;
  logic [7:0]  write_addr;
  logic        write_addr_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_held;
  logic [7:0]  read_addr;
  logic        read_addr_held;
  logic [8:0]  table_addr;
  logic [5:0]  nuc_point;

  logic        write_go;
  logic        read_go;
  logic        write_addr_next;
  logic        write_data_next;
  logic        read_addr_next;
  logic        stopped_only;
  logic        write_error;
  logic [31:0] read_value;
  logic        ack_a_seen;
  logic        ack_b_seen;
  logic        late_a_seen;
  logic        late_b_seen;

  // a write goes first as soon as either half of it has arrived
  assign write_go = (access == IDLE) && write_addr_held && write_data_held;
  assign read_go  = (access == IDLE) && read_addr_held && !write_addr_held && !write_data_held;

  assign write_addr_next = (axil_awready && axil_awvalid) || (write_addr_held && !write_go);
  assign write_data_next = (axil_wready && axil_wvalid) || (write_data_held && !write_go);
  assign read_addr_next  = (axil_arready && axil_arvalid) || (read_addr_held && !read_go);

  // request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_awready    <= 1'b0;
      axil_wready     <= 1'b0;
      axil_arready    <= 1'b0;
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      read_addr_held  <= 1'b0;
      write_addr      <= '0;
      write_data      <= '0;
      write_strobe    <= '0;
      read_addr       <= '0;
    end else begin
      axil_awready    <= !write_addr_next;
      axil_wready     <= !write_data_next;
      axil_arready    <= !read_addr_next;
      write_addr_held <= write_addr_next;
      write_data_held <= write_data_next;
      read_addr_held  <= read_addr_next;
      if (axil_awready) begin
        write_addr <= axil_awaddr;
      end
      if (axil_wready) begin
        write_data   <= axil_wdata;
        write_strobe <= axil_wstrb;
      end
      if (axil_arready) begin
        read_addr <= axil_araddr;
      end
    end
  end

  // write checks, address bits 1:0 ignored
  always_comb begin
    casez (write_addr)
      8'b0000_01??, 8'b0000_1???, 8'b0010_01??, 8'b0010_11??: stopped_only = 1'b1;
      default:                                               stopped_only = 1'b0;
    endcase
  end

  assign write_error = (write_strobe != 4'hf) || (stopped_only && (run_state != 2'd0));

  // read mux
  always_comb begin
    casez (read_addr)
      8'b0000_00??: read_value = {31'd0, ctrl_enable};
      8'b0000_01??: read_value = {31'd0, rate_sel};
      8'b0000_10??: read_value = {6'd0, type_a, code_long, 2'd0, q2, q1, k_groups};
      8'b0000_11??: read_value = {17'd0, ti_rows, 6'd0, cell_mod};
      8'b0001_00??: read_value = {length_errors, 8'd0, late_b_seen, late_a_seen, rate_active, cell_running, 2'd0, run_state};
      8'b0001_01??: read_value = frame_count;
      8'b0010_00??: read_value = {23'd0, table_addr};
      8'b0010_10??: read_value = {26'd0, nuc_point};
      default:      read_value = 32'd0;
    endcase
  end

  // acknowledges from both cell channels
  sync_2ff u_ack_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (nuc_ack_a_toggle),
    .q     (ack_a_seen)
  );

  sync_2ff u_ack_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (nuc_ack_b_toggle),
    .q     (ack_b_seen)
  );

  // late answer flags from both cell channels
  sync_2ff u_late_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (late_a),
    .q     (late_a_seen)
  );

  sync_2ff u_late_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (late_b),
    .q     (late_b_seen)
  );

  // nuc request
  // No reset: a CORE reset reaches the loader three CELL edges after these
  // flops, so the request, its point and its data hold until the loader has
  // been reset too, and cell_ld_in_reset then clears the request.
  always_ff @(posedge clk) begin
    if (write_go && !write_error && write_addr[7:2] == 6'b0010_11) begin
      nuc_req_toggle <= !nuc_req_toggle;
      nuc_addr       <= nuc_point;
      nuc_data       <= {write_data[27:16], write_data[11:0]};
    end else if (cell_ld_in_reset) begin
      nuc_req_toggle <= 1'b0;
    end
  end

  // access sequencing and registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access         <= IDLE;
      axil_bvalid    <= 1'b0;
      axil_bresp     <= OKAY;
      axil_rvalid    <= 1'b0;
      axil_rdata     <= '0;
      ctrl_enable    <= 1'b0;
      rate_wr        <= 1'b0;
      rate_wdata     <= 1'b0;
      k_groups       <= '0;
      q1             <= '0;
      q2             <= '0;
      code_long      <= 1'b0;
      type_a         <= 1'b0;
      cell_mod       <= '0;
      ti_rows        <= '0;
      table_addr     <= '0;
      tbl_wr_toggle  <= 1'b0;
      tbl_wr_addr    <= '0;
      tbl_wr_data    <= '0;
      nuc_point      <= '0;
    end else begin
      rate_wr <= 1'b0;

      case (access)
        IDLE: begin
          if (write_go) begin
            access      <= WRITE_RESP;
            axil_bvalid <= 1'b1;
            axil_bresp  <= write_error ? SLVERR : OKAY;
            if (!write_error) begin
              casez (write_addr)
                8'b0000_00??: begin
                  ctrl_enable <= write_data[0];
                end
                8'b0000_01??: begin
                  rate_wdata <= write_data[0];
                  rate_wr    <= 1'b1;
                end
                8'b0000_10??: begin
                  k_groups  <= write_data[7:0];
                  q1        <= write_data[14:8];
                  q2        <= write_data[21:15];
                  code_long <= write_data[24];
                  type_a    <= write_data[25];
                end
                8'b0000_11??: begin
                  cell_mod <= write_data[1:0];
                  ti_rows  <= write_data[14:8];
                end
                8'b0010_00??: begin
                  table_addr <= write_data[8:0];
                end
                8'b0010_01??: begin
                  tbl_wr_addr   <= table_addr;
                  tbl_wr_data   <= write_data;
                  tbl_wr_toggle <= !tbl_wr_toggle;
                  table_addr    <= table_addr + 9'd1;
                end
                8'b0010_10??: begin
                  nuc_point <= write_data[5:0];
                end
                8'b0010_11??: begin
                  access         <= NUC_WAIT;
                  axil_bvalid    <= 1'b0;
                end
                default: begin
                end
              endcase
            end
          end else if (read_go) begin
            access      <= READ_RESP;
            axil_rvalid <= 1'b1;
            axil_rdata  <= read_value;
          end
        end

        NUC_WAIT: begin
          if (cell_ld_in_reset) begin
            access         <= WRITE_RESP;
            axil_bvalid    <= 1'b1;
            axil_bresp     <= SLVERR;
          end else if ((ack_a_seen == nuc_req_toggle) && (ack_b_seen == nuc_req_toggle)) begin
            nuc_point   <= nuc_point + 6'd1;
            access      <= WRITE_RESP;
            axil_bvalid <= 1'b1;
            axil_bresp  <= OKAY;
          end
        end

        WRITE_RESP: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            access      <= IDLE;
          end
        end

        default: begin
          if (axil_rready) begin
            axil_rvalid <= 1'b0;
            access      <= IDLE;
          end
        end
      endcase
    end
  end

  assign axil_rresp = OKAY;

endmodule
