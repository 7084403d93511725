diff -ru a/rtl/sky130/rapd_sram_capture.sv b/rtl/sky130/rapd_sram_capture.sv
--- a/rtl/sky130/rapd_sram_capture.sv	2026-12-22 06:49:59.946362526 +0000
+++ b/rtl/sky130/rapd_sram_capture.sv	2026-12-22 06:50:06.282249558 +0000
@@ -12,7 +12,8 @@
   logic [31:0] macro_dout;
   logic [31:0] read_q;
 
-  // Port 1 is unused. It gets no clock, so no clock net reaches the macro side that faces the core edge.
+  // Port 1 is unused. Its clock is held high, which keeps its word line and sense enables off whatever
+  // state its select and address registers powered up in; a low clock would leave a selected row open.
   // Scan shift deselects every port, so chain data never reaches the array.
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
     .clk0   (clk),
@@ -22,7 +23,7 @@
     .addr0  (addr),
     .din0   (wdata),
     .dout0  (macro_dout),
-    .clk1   (1'b0),
+    .clk1   (1'b1),
     .csb1   (1'b1),
     .addr1  (9'd0),
     .dout1  ()
