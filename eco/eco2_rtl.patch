diff -ru a/rtl/rapd.sv b/rtl/rapd.sv
--- a/rtl/rapd.sv	2026-12-21 20:50:52.923210168 +0000
+++ b/rtl/rapd.sv	2026-12-21 20:50:52.928273148 +0000
@@ -120,6 +120,8 @@
   logic [15:0] csr_recip;
   logic        busy;
   logic        capture_active;
+  logic        stream_held;
+  logic        status_clear;
   logic        preamble_wr_en;
   logic [9:0]  preamble_wr_addr;
   logic [7:0]  preamble_wr_data;
@@ -167,6 +169,8 @@
     .recip          (csr_recip),
     .busy           (busy),
     .capture_active (capture_active),
+    .stream_held    (stream_held),
+    .status_clear   (status_clear),
     .pre_wr_en      (preamble_wr_en),
     .pre_wr_addr    (preamble_wr_addr),
     .pre_wr_data    (preamble_wr_data)
@@ -202,6 +206,7 @@
   logic [3:0]  capture_tail;
   logic        capture_clock_enable;
   logic        capture_gclk;
+  logic        status_clear_seen;
 
   // The capture follows the enable and its own state over a few cycles after a sample,
   // an enable change or a load, so its clock stays on for four cycles after each of them.
@@ -217,7 +222,9 @@
     end
   end
 
-  assign capture_clock_enable = capture_event || capture_tail[3];
+  // A STATUS clear opens the gate in its own cycles and for one more, in which the
+  // capture's record of the clear returns to 0. The tail is left alone.
+  assign capture_clock_enable = capture_event || capture_tail[3] || status_clear || status_clear_seen;
 
   rapd_clock_gate u_capture_clock_gate (
     .clk         (clk),
@@ -248,6 +255,7 @@
     .rst_sync_n      (capture_rst_sync_n),
     .enable          (enable_q),
     .engine_idle     (engine_idle),
+    .status_clear    (status_clear),
     .s_axis_tdata    (s_axis_tdata),
     .s_axis_tvalid   (s_axis_tvalid),
     .s_axis_tready   (s_axis_tready),
@@ -261,6 +269,8 @@
     .window_done     (window_done),
     .window_number   (window_number),
     .capture_active  (capture_active),
+    .stream_held     (stream_held),
+    .status_clear_seen (status_clear_seen),
     .sram_en         (capture_ram_en),
     .sram_we         (capture_ram_we),
     .sram_addr       (capture_ram_addr),
diff -ru a/rtl/rapd_capture.sv b/rtl/rapd_capture.sv
--- a/rtl/rapd_capture.sv	2026-12-21 20:50:52.923395213 +0000
+++ b/rtl/rapd_capture.sv	2026-12-21 20:50:52.927132118 +0000
@@ -5,6 +5,7 @@
   input  logic        rst_sync_n,
   input  logic        enable,
   input  logic        engine_idle,
+  input  logic        status_clear,
   input  logic [31:0] s_axis_tdata,
   input  logic        s_axis_tvalid,
   output logic        s_axis_tready,
@@ -18,6 +19,8 @@
   input  logic        window_done,
   output logic [15:0] window_number,
   output logic        capture_active,
+  output logic        stream_held,
+  output logic        status_clear_seen,
   output logic        sram_en,
   output logic        sram_we,
   output logic [8:0]  sram_addr,
@@ -46,6 +49,8 @@
   logic [8:0]  write_slot_q;
   logic [31:0] write_data_q;
   logic [1:0]  read_pipe_q;
+  logic        stream_held_q;        // STATUS.STREAM_HELD
+  logic        status_clear_seen_q;  // the clear strobe was high at the last edge
 
   logic        clear;
   logic        stream_ready;
@@ -65,6 +70,8 @@
   logic        complete_hold;
   logic        room_write;
   logic        room_hold;
+  logic        stream_held_set;
+  logic        clear_now;
 
   // MODE
   // After a disable the pointers are kept until the engine has finished its
@@ -166,6 +173,26 @@
     else
       ready_q <= ~enable;
 
+  // STREAM HELD
+  // The set takes the ready register, not the port. The port is also closed by
+  // the resets, and a reset must never set the bit. A set wins over a clear in
+  // the same cycle.
+  assign stream_held_set = s_axis_tvalid & ~ready_q & enable;
+
+  // The clear strobe comes from csr_clk and is high at two clk edges. Only the
+  // first of them clears, or a set taken at that edge would be cleared again
+  // at the second and lost.
+  assign clear_now = status_clear & ~status_clear_seen_q;
+
+  always_ff @(posedge clk)
+    if (!rst_sync_n) begin
+      stream_held_q       <= 1'b0;
+      status_clear_seen_q <= 1'b0;
+    end else begin
+      stream_held_q       <= stream_held_set | (stream_held_q & ~clear_now);
+      status_clear_seen_q <= status_clear;
+    end
+
   // MEMORY PORT
   // Samples are written one cycle after their handshake and win the port over
   // load reads. The sample and its slot are taken every cycle, and the pending
@@ -198,6 +225,8 @@
   assign window_ready    = window_ready_q;
   assign window_number   = window_number_q;
   assign capture_active  = active_q;
+  assign stream_held     = stream_held_q;
+  assign status_clear_seen = status_clear_seen_q;
   assign load_data       = sram_rdata;
   assign load_data_valid = read_pipe_q[1];
 
diff -ru a/rtl/rapd_csr.sv b/rtl/rapd_csr.sv
--- a/rtl/rapd_csr.sv	2026-12-21 20:50:52.923466802 +0000
+++ b/rtl/rapd_csr.sv	2026-12-21 20:50:52.927284389 +0000
@@ -27,6 +27,8 @@
   output logic [15:0] recip,
   input  logic        busy,
   input  logic        capture_active,
+  input  logic        stream_held,
+  output logic        status_clear,
   output logic        pre_wr_en,
   output logic [9:0]  pre_wr_addr,
   output logic [7:0]  pre_wr_data
@@ -64,6 +66,7 @@
   logic [28:0] threshold_q;
   logic [2:0]  limit_q;
   logic [15:0] recip_q;
+  logic        status_clear_q;
 
   logic        pre_run_q;
   logic [1:0]  pre_byte_q;
@@ -234,6 +237,15 @@
         recip_q <= recip_merged;
     end
 
+  // STATUS CLEAR
+  // A one-cycle strobe to the capture, which takes it on clk. The response keeps
+  // this clock on in the next cycle, so the strobe always falls there.
+  always_ff @(posedge csr_clk)
+    if (!csr_rst_sync_n)
+      status_clear_q <= 1'b0;
+    else
+      status_clear_q <= write_take & (write_addr == STATUS_ADDR) & write_strb[0] & write_data[3];
+
   // READ CHANNEL
   // A read takes the register values of its handshake cycle, so a write taken
   // in the same cycle is not yet seen.
@@ -244,7 +256,7 @@
   always_comb begin
     case (s_axil_araddr)
       CTRL_ADDR:      read_value = {31'd0, enable_q};
-      STATUS_ADDR:    read_value = {29'd0, capture_active, core_reset, busy};
+      STATUS_ADDR:    read_value = {28'd0, stream_held, capture_active, core_reset, busy};
       THRESHOLD_ADDR: read_value = {3'd0, threshold_q};
       LIMIT_ADDR:     read_value = {29'd0, limit_q};
       RECIP_ADDR:     read_value = {16'd0, recip_q};
@@ -280,6 +292,7 @@
   assign threshold   = threshold_q;
   assign limit       = limit_q;
   assign recip       = recip_q;
+  assign status_clear = status_clear_q;
   assign pre_wr_en   = pre_wr_en_q;
   assign pre_wr_addr = pre_wr_addr_q;
   assign pre_wr_data = pre_wr_data_q;
