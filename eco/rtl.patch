diff -ru a/rtl/ihp/rapd_sram_bank.sv b/rtl/ihp/rapd_sram_bank.sv
--- a/rtl/ihp/rapd_sram_bank.sv	2026-12-21 02:36:03.900883541 +0000
+++ b/rtl/ihp/rapd_sram_bank.sv	2026-12-21 02:36:09.858432353 +0000
@@ -1,6 +1,7 @@
 // Spectrum bank of 256 x 32 bits on the IHP two-port macro, written on port A and read on port B.
 module rapd_sram_bank (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,9 +13,10 @@
   logic [31:0] macro_dout;
   logic [31:0] read_q;
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (wr_en),
+    .A_MEN       (wr_en & ~scan_en),
     .A_WEN       (1'b1),
     .A_REN       (1'b0),
     .A_ADDR      (wr_addr),
@@ -31,7 +33,7 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
-    .B_MEN       (rd_en),
+    .B_MEN       (rd_en & ~scan_en),
     .B_WEN       (1'b0),
     .B_REN       (1'b1),
     .B_ADDR      (rd_addr),
diff -ru a/rtl/ihp/rapd_sram_capture.sv b/rtl/ihp/rapd_sram_capture.sv
--- a/rtl/ihp/rapd_sram_capture.sv	2026-12-21 02:36:03.900926900 +0000
+++ b/rtl/ihp/rapd_sram_capture.sv	2026-12-21 02:36:09.858996176 +0000
@@ -1,6 +1,7 @@
 // Capture window memory of 512 x 32 bits on the IHP single-port macro.
 module rapd_sram_capture (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -11,9 +12,10 @@
   logic [31:0] macro_dout;
   logic [31:0] read_q;
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (en),
+    .A_MEN       (en & ~scan_en),
     .A_WEN       (we),
     .A_REN       (~we),
     .A_ADDR      (addr),
diff -ru a/rtl/ihp/rapd_sram_plane.sv b/rtl/ihp/rapd_sram_plane.sv
--- a/rtl/ihp/rapd_sram_plane.sv	2026-12-21 02:36:03.900966841 +0000
+++ b/rtl/ihp/rapd_sram_plane.sv	2026-12-21 02:36:09.857319925 +0000
@@ -1,6 +1,7 @@
 // Correlation plane of 512 x 32 bits on the IHP two-port macro, written on port A and read on port B.
 module rapd_sram_plane (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,9 +13,10 @@
   logic [31:0] macro_dout;
   logic [31:0] read_q;
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (wr_en),
+    .A_MEN       (wr_en & ~scan_en),
     .A_WEN       (1'b1),
     .A_REN       (1'b0),
     .A_ADDR      (wr_addr),
@@ -31,7 +33,7 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
-    .B_MEN       (rd_en),
+    .B_MEN       (rd_en & ~scan_en),
     .B_WEN       (1'b0),
     .B_REN       (1'b1),
     .B_ADDR      (rd_addr),
diff -ru a/rtl/ihp/rapd_sram_preamble.sv b/rtl/ihp/rapd_sram_preamble.sv
--- a/rtl/ihp/rapd_sram_preamble.sv	2026-12-21 02:36:03.901008860 +0000
+++ b/rtl/ihp/rapd_sram_preamble.sv	2026-12-21 02:36:09.856384191 +0000
@@ -1,6 +1,7 @@
 // Preamble spectrum of 512 x 16 bits on the IHP single-port macro, written one byte at a time.
 module rapd_sram_preamble (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [9:0]  wr_addr,
   input  logic [7:0]  wr_data,
@@ -18,9 +19,10 @@
   assign macro_addr = wr_en ? wr_addr[9:1] : rd_addr;
   assign byte_mask  = wr_addr[0] ? 16'hff00 : 16'h00ff;
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (wr_en | rd_en),
+    .A_MEN       ((wr_en | rd_en) & ~scan_en),
     .A_WEN       (wr_en),
     .A_REN       (~wr_en),
     .A_ADDR      (macro_addr),
diff -ru a/rtl/rapd.sv b/rtl/rapd.sv
--- a/rtl/rapd.sv	2026-12-21 02:36:03.901051017 +0000
+++ b/rtl/rapd.sv	2026-12-21 02:36:04.143194608 +0000
@@ -270,6 +270,7 @@
 
   rapd_sram_capture u_capture_ram (
     .clk   (clk),
+    .scan_en (scan_en),
     .en    (capture_ram_en),
     .we    (capture_ram_we),
     .addr  (capture_ram_addr),
@@ -418,6 +419,7 @@
 
   rapd_sram_bank u_bank_ram [3:0] (
     .clk     (clk),
+    .scan_en (scan_en),
     .wr_en   (bank_wr_en),
     .wr_addr (bank_wr_addr),
     .wr_data (bank_wr_data),
@@ -431,6 +433,7 @@
   // of the engine's read. Preamble writes are refused while the engine may read.
   rapd_sram_preamble u_preamble_ram (
     .clk     (clk),
+    .scan_en (scan_en),
     .wr_en   (preamble_wr_en),
     .wr_addr (preamble_wr_addr),
     .wr_data (preamble_wr_data),
@@ -483,6 +486,7 @@
 
   rapd_sram_plane u_plane_ram (
     .clk     (clk),
+    .scan_en (scan_en),
     .wr_en   (plane_wr_en),
     .wr_addr (plane_wr_addr),
     .wr_data (plane_wr_data),
diff -ru a/rtl/sky130/rapd_sram_bank.sv b/rtl/sky130/rapd_sram_bank.sv
--- a/rtl/sky130/rapd_sram_bank.sv	2026-12-21 02:36:03.902176143 +0000
+++ b/rtl/sky130/rapd_sram_bank.sv	2026-12-21 02:36:09.854341231 +0000
@@ -1,6 +1,7 @@
 // Spectrum bank of 256 x 32 bits on the sky130 1RW+1R macro, written on port 0 and read on port 1.
 module rapd_sram_bank (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,16 +13,17 @@
   logic [31:0] macro_dout;
   logic [31:0] read_q;
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
     .clk0   (clk),
-    .csb0   (~wr_en),
+    .csb0   (~wr_en | scan_en),
     .web0   (1'b0),
     .wmask0 (4'hf),
     .addr0  (wr_addr),
     .din0   (wr_data),
     .dout0  (),
     .clk1   (clk),
-    .csb1   (~rd_en),
+    .csb1   (~rd_en | scan_en),
     .addr1  (rd_addr),
     .dout1  (macro_dout)
   );
diff -ru a/rtl/sky130/rapd_sram_capture.sv b/rtl/sky130/rapd_sram_capture.sv
--- a/rtl/sky130/rapd_sram_capture.sv	2026-12-21 02:36:03.902217713 +0000
+++ b/rtl/sky130/rapd_sram_capture.sv	2026-12-21 02:36:09.855351528 +0000
@@ -1,6 +1,7 @@
 // Capture window memory of 512 x 32 bits on the sky130 1RW+1R macro.
 module rapd_sram_capture (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -12,9 +13,10 @@
   logic [31:0] read_q;
 
   // Port 1 is unused. It gets no clock, so no clock net reaches the macro side that faces the core edge.
+  // Scan shift deselects every port, so chain data never reaches the array.
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
     .clk0   (clk),
-    .csb0   (~en),
+    .csb0   (~en | scan_en),
     .web0   (~we),
     .wmask0 (4'hf),
     .addr0  (addr),
diff -ru a/rtl/sky130/rapd_sram_plane.sv b/rtl/sky130/rapd_sram_plane.sv
--- a/rtl/sky130/rapd_sram_plane.sv	2026-12-21 02:36:03.902279971 +0000
+++ b/rtl/sky130/rapd_sram_plane.sv	2026-12-21 02:36:09.853357116 +0000
@@ -1,6 +1,7 @@
 // Correlation plane of 512 x 32 bits on the sky130 1RW+1R macro, written on port 0 and read on port 1.
 module rapd_sram_plane (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,16 +13,17 @@
   logic [31:0] macro_dout;
   logic [31:0] read_q;
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
     .clk0   (clk),
-    .csb0   (~wr_en),
+    .csb0   (~wr_en | scan_en),
     .web0   (1'b0),
     .wmask0 (4'hf),
     .addr0  (wr_addr),
     .din0   (wr_data),
     .dout0  (),
     .clk1   (clk),
-    .csb1   (~rd_en),
+    .csb1   (~rd_en | scan_en),
     .addr1  (rd_addr),
     .dout1  (macro_dout)
   );
diff -ru a/rtl/sky130/rapd_sram_preamble.sv b/rtl/sky130/rapd_sram_preamble.sv
--- a/rtl/sky130/rapd_sram_preamble.sv	2026-12-21 02:36:03.902320525 +0000
+++ b/rtl/sky130/rapd_sram_preamble.sv	2026-12-21 02:36:09.852089332 +0000
@@ -1,6 +1,7 @@
 // Preamble spectrum of 1024 x 8 bits on the sky130 1RW+1R macro, read as one 16-bit coefficient a cycle.
 module rapd_sram_preamble (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [9:0]  wr_addr,
   input  logic [7:0]  wr_data,
@@ -17,16 +18,17 @@
   // PORT 0: WRITE, OR THE I BYTE
   assign port0_addr = wr_en ? wr_addr : {rd_addr, 1'b0};
 
+  // Scan shift deselects every port, so chain data never reaches the array.
   sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
     .clk0   (clk),
-    .csb0   (~(wr_en | rd_en)),
+    .csb0   (~(wr_en | rd_en) | scan_en),
     .web0   (~wr_en),
     .wmask0 (1'b1),
     .addr0  (port0_addr),
     .din0   (wr_data),
     .dout0  (real_dout),
     .clk1   (clk),
-    .csb1   (~rd_en),
+    .csb1   (~rd_en | scan_en),
     .addr1  ({rd_addr, 1'b1}),
     .dout1  (imag_dout)
   );
