--- a/rtl/rapd.sv	2026-12-23 07:34:22.798772183 +0000
+++ b/rtl/rapd.sv	2026-12-23 07:34:46.015450438 +0000
@@ -177,2 +177,5 @@
   // capture take the stream as disabled for a cycle after the release and drop a sample.
+  // csr_rst_n clears CTRL through the csr_clk synchroniser, which can release the clk-side
+  // copy of the pin first after a short pulse, so the synchroniser's output also holds this
+  // copy low until CTRL has been cleared.
   logic enable_q;
@@ -180,3 +183,3 @@
   always_ff @(posedge clk) begin
-    enable_q <= csr_enable && csr_in_reset_n;
+    enable_q <= csr_enable && csr_in_reset_n && csr_rst_sync_n;
   end
@@ -207,3 +210,6 @@
   // an enable change or a load, so its clock stays on for four cycles after each of them.
-  assign capture_event = s_axis_tvalid || !enable_q || fft_active || reset_active;
+  // In DRAIN it waits for the engine to finish before its clear, so its clock stays on there.
+  logic        capture_draining;
+
+  assign capture_event = s_axis_tvalid || !enable_q || fft_active || reset_active || capture_draining;
 
@@ -262,2 +268,3 @@
     .window_number   (window_number),
+    .draining        (capture_draining),
     .capture_active  (capture_active),
--- a/rtl/rapd_capture.sv	2026-12-23 07:34:22.798886427 +0000
+++ b/rtl/rapd_capture.sv	2026-12-23 07:34:46.015619174 +0000
@@ -19,2 +19,3 @@
   output logic [15:0] window_number,
+  output logic        draining,
   output logic        capture_active,
@@ -199,2 +200,3 @@
   assign window_number   = window_number_q;
+  assign draining        = state_q == DRAIN;
   assign capture_active  = active_q;
