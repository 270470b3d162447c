--- a/rtl/bicm.sv
+++ b/rtl/bicm.sv
@@ -61,6 +61,8 @@
   logic rst_cell_dp_b_n;
   logic rst_cell_ld_n;
   logic cell_ack;
+  logic late_a;
+  logic late_b;
   logic cell_ld_in_reset;
   logic mux_running;
   logic rate_active;
@@ -268,6 +270,8 @@
     .cell_ld_in_reset (cell_ld_in_reset),
     .nuc_ack_a_toggle (nuc_ack_a_toggle),
     .nuc_ack_b_toggle (nuc_ack_b_toggle),
+    .late_a           (late_a),
+    .late_b           (late_b),
     .ctrl_enable      (ctrl_enable),
     .rate_wr          (rate_wr),
     .rate_wdata       (rate_wdata),
@@ -533,6 +537,7 @@
     .ack            (fa_ack),
     .i_out          (fa_i),
     .q_out          (fa_q),
+    .late           (late_a),
     .nuc_req_toggle (nuc_req_toggle),
     .nuc_addr       (nuc_addr),
     .nuc_data       (nuc_data),
@@ -559,6 +564,7 @@
     .ack            (fb_ack),
     .i_out          (fb_i),
     .q_out          (fb_q),
+    .late           (late_b),
     .nuc_req_toggle (nuc_req_toggle),
     .nuc_addr       (nuc_addr),
     .nuc_data       (nuc_data),
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -27,6 +27,8 @@
   input  logic        cell_ld_in_reset,
   input  logic        nuc_ack_a_toggle,
   input  logic        nuc_ack_b_toggle,
+  input  logic        late_a,
+  input  logic        late_b,
   output logic        ctrl_enable,
   output logic        rate_wr,
   output logic        rate_wdata,
@@ -76,6 +78,8 @@
   logic [31:0] read_value;
   logic        ack_a_seen;
   logic        ack_b_seen;
+  logic        late_a_seen;
+  logic        late_b_seen;
 
   // a write goes first as soon as either half of it has arrived
   assign write_go = (access == IDLE) && write_addr_held && write_data_held;
@@ -135,7 +139,7 @@
       8'b0000_01??: read_value = {31'd0, rate_sel};
       8'b0000_10??: read_value = {6'd0, type_a, code_long, 2'd0, q2, q1, k_groups};
       8'b0000_11??: read_value = {17'd0, ti_rows, 6'd0, cell_mod};
-      8'b0001_00??: read_value = {length_errors, 10'd0, rate_active, cell_running, 2'd0, run_state};
+      8'b0001_00??: read_value = {length_errors, 8'd0, late_b_seen, late_a_seen, rate_active, cell_running, 2'd0, run_state};
       8'b0001_01??: read_value = frame_count;
       8'b0010_00??: read_value = {23'd0, table_addr};
       8'b0010_10??: read_value = {26'd0, nuc_point};
@@ -158,6 +162,21 @@
     .q     (ack_b_seen)
   );
 
+  // late answer flags from both cell channels
+  sync_2ff u_late_a (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (late_a),
+    .q     (late_a_seen)
+  );
+
+  sync_2ff u_late_b (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (late_b),
+    .q     (late_b_seen)
+  );
+
   // nuc request
   // No reset: a CORE reset reaches the loader three CELL edges after these
   // flops, so the request, its point and its data hold until the loader has
--- a/rtl/restart_seq.sv
+++ b/rtl/restart_seq.sv
@@ -23,6 +23,7 @@
 
   logic reset_wait;
   logic resume_drain;
+  logic stop_wait;
   logic mux_ready;
 
   assign mux_ready = mux_running && (rate_active == rate_sel);
@@ -32,6 +33,7 @@
       state          <= STOPPED;
       reset_wait     <= 1'b0;
       resume_drain   <= 1'b0;
+      stop_wait      <= 1'b0;
       readers_run    <= 1'b0;
       reader_restart <= 1'b0;
       fifo_wr_rst    <= 1'b1;
@@ -82,17 +84,26 @@
           end
         end
 
+        // STOPPED follows only once the CELL side has acknowledged the
+        // hold, because the stopped-only writes change what the CELL
+        // datapath reads while it still runs
         default: begin
           if (cell_rst_seen) begin
             state          <= START;
             reset_wait     <= 1'b1;
             resume_drain   <= 1'b1;
+            stop_wait      <= 1'b0;
             readers_run    <= 1'b0;
             reader_restart <= 1'b1;
             fifo_wr_rst    <= 1'b1;
             cell_hold      <= 1'b1;
+          end else if (stop_wait) begin
+            if (!cell_ack) begin
+              state     <= STOPPED;
+              stop_wait <= 1'b0;
+            end
           end else if (drain_done) begin
-            state       <= STOPPED;
+            stop_wait   <= 1'b1;
             readers_run <= 1'b0;
             fifo_wr_rst <= 1'b1;
             cell_hold   <= 1'b1;
--- a/rtl/time_intlv.sv
+++ b/rtl/time_intlv.sv
@@ -11,6 +11,7 @@
   output logic        ack,
   output logic [11:0] i_out,
   output logic [11:0] q_out,
+  output logic        late,
   input  logic        nuc_req_toggle,
   input  logic [5:0]  nuc_addr,
   input  logic [23:0] nuc_data,
@@ -49,6 +50,11 @@
   logic        map_go;
   logic        answer_go;
   logic        req_pending;
+  logic        answered;
+  logic [2:0]  wait_count;
+  logic        released;
+  logic        release_seen;
+  logic        late_answer;
 
   logic [6:0]  row;
   logic [6:0]  row_last;
@@ -360,5 +366,45 @@
       end
     end
   end
+
+  // late answer flag
+  // The wait is counted from the request, and only after the first answer
+  // since the datapath left reset, so that the first cells after a start
+  // never set the flag.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      released   <= 1'b0;
+      answered   <= 1'b0;
+      wait_count <= 3'd0;
+    end else begin
+      released <= 1'b1;
+      if (ack) begin
+        answered <= 1'b1;
+      end
+      if (req) begin
+        wait_count <= 3'd1;
+      end else if (req_pending && wait_count != 3'd7) begin
+        wait_count <= wait_count + 3'd1;
+      end
+    end
+  end
+
+  assign late_answer = answer_go && answered && !req && (wait_count >= 3'd5);
+
+  // The flag is on the loader reset, so that it holds while the datapath is
+  // held in STOPPED, and clears on the first cycle after the datapath release.
+  always_ff @(posedge clk or negedge ld_rst_n) begin
+    if (!ld_rst_n) begin
+      release_seen <= 1'b0;
+      late         <= 1'b0;
+    end else begin
+      release_seen <= released;
+      if (released && !release_seen) begin
+        late <= 1'b0;
+      end else if (late_answer) begin
+        late <= 1'b1;
+      end
+    end
+  end
 
 endmodule
