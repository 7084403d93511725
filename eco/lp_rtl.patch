diff -ruN a/rtl/ihp/rapd_local_clock_gate.sv b/rtl/ihp/rapd_local_clock_gate.sv
--- a/rtl/ihp/rapd_local_clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ihp/rapd_local_clock_gate.sv	2026-12-22 18:43:08.028830771 +0000
@@ -0,0 +1,16 @@
+// Clock gate for one register group or one SRAM port, from the IHP SG13G2 library.
+module rapd_local_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gclk
+);
+
+  sg13g2_slgcp_1 u_gate (
+    .CLK  (clk),
+    .GATE (enable),
+    .SCE  (test_enable),
+    .GCLK (gclk)
+  );
+
+endmodule
diff -ruN a/rtl/ihp/rapd_sram_bank.sv b/rtl/ihp/rapd_sram_bank.sv
--- a/rtl/ihp/rapd_sram_bank.sv	2026-12-22 18:40:25.319341325 +0000
+++ b/rtl/ihp/rapd_sram_bank.sv	2026-12-22 18:43:20.336765239 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_bank (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,11 +13,43 @@
 
   logic [31:0] macro_dout;
   logic [31:0] read_q;
+  logic        read_register_clk;
+  logic        write_select;
+  logic        write_select_q;
+  logic        write_clk;
+  logic        read_select;
+  logic        read_select_q;
+  logic        read_clk;
 
+  // PORT SELECTS
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign write_select = wr_en & ~scan_en;
+  assign read_select  = rd_en & ~scan_en;
+
+  always_ff @(posedge clk) begin
+    write_select_q <= write_select;
+    read_select_q  <= read_select;
+  end
+
+  // PORT CLOCKS
+  // Gated with the enables of the sky130 wrapper, so that both builds clock their macros alike.
+  rapd_local_clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_select | write_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (write_clk)
+  );
+
+  rapd_local_clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_select | read_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (read_clk)
+  );
+
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (wr_en & ~scan_en),
+    .A_CLK       (write_clk),
+    .A_MEN       (write_select),
     .A_WEN       (1'b1),
     .A_REN       (1'b0),
     .A_ADDR      (wr_addr),
@@ -32,8 +65,8 @@
     .A_BIST_ADDR (8'd0),
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (rd_en & ~scan_en),
+    .B_CLK       (read_clk),
+    .B_MEN       (read_select),
     .B_WEN       (1'b0),
     .B_REN       (1'b1),
     .B_ADDR      (rd_addr),
@@ -52,7 +85,14 @@
   );
 
   // The macro reads within the cycle. The register keeps the latency equal to the sky130 build.
-  always_ff @(posedge clk)
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (read_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rd_data = read_q;
diff -ruN a/rtl/ihp/rapd_sram_capture.sv b/rtl/ihp/rapd_sram_capture.sv
--- a/rtl/ihp/rapd_sram_capture.sv	2026-12-22 18:40:25.319571487 +0000
+++ b/rtl/ihp/rapd_sram_capture.sv	2026-12-22 18:43:20.337164498 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_capture (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        en,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -11,11 +12,30 @@
 
   logic [31:0] macro_dout;
   logic [31:0] read_q;
+  logic        read_register_clk;
+  logic        port_select;
+  logic        port_select_q;
+  logic        port_clk;
 
+  // PORT SELECT
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign port_select = en & ~scan_en;
+
+  always_ff @(posedge clk)
+    port_select_q <= port_select;
+
+  // PORT CLOCK
+  // Gated with the enable of the sky130 wrapper, so that both builds clock their macros alike.
+  rapd_local_clock_gate u_port_clock_gate (
+    .clk         (clk),
+    .enable      (port_select | port_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (port_clk)
+  );
+
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (en & ~scan_en),
+    .A_CLK       (port_clk),
+    .A_MEN       (port_select),
     .A_WEN       (we),
     .A_REN       (~we),
     .A_ADDR      (addr),
@@ -34,7 +54,14 @@
   );
 
   // The macro reads within the cycle. The register keeps the latency equal to the sky130 build.
-  always_ff @(posedge clk)
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (port_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rdata = read_q;
diff -ruN a/rtl/ihp/rapd_sram_plane.sv b/rtl/ihp/rapd_sram_plane.sv
--- a/rtl/ihp/rapd_sram_plane.sv	2026-12-22 18:40:25.319773566 +0000
+++ b/rtl/ihp/rapd_sram_plane.sv	2026-12-22 18:43:20.337490599 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_plane (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,11 +13,43 @@
 
   logic [31:0] macro_dout;
   logic [31:0] read_q;
+  logic        read_register_clk;
+  logic        write_select;
+  logic        write_select_q;
+  logic        write_clk;
+  logic        read_select;
+  logic        read_select_q;
+  logic        read_clk;
 
+  // PORT SELECTS
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign write_select = wr_en & ~scan_en;
+  assign read_select  = rd_en & ~scan_en;
+
+  always_ff @(posedge clk) begin
+    write_select_q <= write_select;
+    read_select_q  <= read_select;
+  end
+
+  // PORT CLOCKS
+  // Gated with the enables of the sky130 wrapper, so that both builds clock their macros alike.
+  rapd_local_clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_select | write_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (write_clk)
+  );
+
+  rapd_local_clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_select | read_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (read_clk)
+  );
+
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (wr_en & ~scan_en),
+    .A_CLK       (write_clk),
+    .A_MEN       (write_select),
     .A_WEN       (1'b1),
     .A_REN       (1'b0),
     .A_ADDR      (wr_addr),
@@ -32,8 +65,8 @@
     .A_BIST_ADDR (9'd0),
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (rd_en & ~scan_en),
+    .B_CLK       (read_clk),
+    .B_MEN       (read_select),
     .B_WEN       (1'b0),
     .B_REN       (1'b1),
     .B_ADDR      (rd_addr),
@@ -52,7 +85,14 @@
   );
 
   // The macro reads within the cycle. The register keeps the latency equal to the sky130 build.
-  always_ff @(posedge clk)
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (read_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rd_data = read_q;
diff -ruN a/rtl/ihp/rapd_sram_preamble.sv b/rtl/ihp/rapd_sram_preamble.sv
--- a/rtl/ihp/rapd_sram_preamble.sv	2026-12-22 18:40:25.319943585 +0000
+++ b/rtl/ihp/rapd_sram_preamble.sv	2026-12-22 18:43:20.337784240 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_preamble (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        wr_en,
   input  logic [9:0]  wr_addr,
   input  logic [7:0]  wr_data,
@@ -14,15 +15,39 @@
   logic [15:0] byte_mask;
   logic [15:0] macro_dout;
   logic [15:0] read_q;
+  logic        read_register_clk;
+  logic        port_select;
+  logic        port_select_q;
+  logic        port_clk;
+  logic        read_select;
+  logic        read_select_q;
 
   // BYTE WRITE, OR COEFFICIENT READ
   assign macro_addr = wr_en ? wr_addr[9:1] : rd_addr;
   assign byte_mask  = wr_addr[0] ? 16'hff00 : 16'h00ff;
 
+  // SELECTS
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign port_select = (wr_en | rd_en) & ~scan_en;
+  assign read_select = rd_en & ~scan_en;
+
+  always_ff @(posedge clk) begin
+    port_select_q <= port_select;
+    read_select_q <= read_select;
+  end
+
+  // PORT CLOCK
+  // Gated with the enable of the sky130 wrapper's port 0, so that both builds clock their macros alike.
+  rapd_local_clock_gate u_port_clock_gate (
+    .clk         (clk),
+    .enable      (port_select | port_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (port_clk)
+  );
+
   RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       ((wr_en | rd_en) & ~scan_en),
+    .A_CLK       (port_clk),
+    .A_MEN       (port_select),
     .A_WEN       (wr_en),
     .A_REN       (~wr_en),
     .A_ADDR      (macro_addr),
@@ -41,7 +66,15 @@
   );
 
   // The macro reads within the cycle. The register keeps the latency equal to the sky130 build.
-  always_ff @(posedge clk)
+  // Byte writes also select the port, so the read select alone marks a coefficient read.
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (read_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rd_data = read_q;
diff -ruN a/rtl/rapd.sv b/rtl/rapd.sv
--- a/rtl/rapd.sv	2026-12-22 18:40:25.320141847 +0000
+++ b/rtl/rapd.sv	2026-12-22 18:56:09.366681780 +0000
@@ -94,9 +94,9 @@
 
   assign core_reset = !core_in_reset_n;
 
-  // Unit clocks stay on while either form of their domain's reset is asserted. The flag
-  // is set with the asynchronous reset and cleared one edge after the synchronous one,
-  // so the gate enables see a register instead of the reset trees.
+  // Unit and SRAM port clocks stay on while either form of their domain's reset is asserted.
+  // The flag is set with the asynchronous reset and cleared one edge after the synchronous
+  // one, so the gate enables see a register instead of the reset trees.
   always_ff @(posedge clk or negedge rst_async_n) begin
     if (!rst_async_n) begin
       reset_active <= 1'b1;
@@ -271,6 +271,7 @@
   rapd_sram_capture u_capture_ram (
     .clk   (clk),
     .scan_en (scan_en),
+    .reset_active (reset_active),
     .en    (capture_ram_en),
     .we    (capture_ram_we),
     .addr  (capture_ram_addr),
@@ -353,6 +354,7 @@
   logic [8:0]        preamble_rd_addr;
   logic [15:0]       preamble_rd_data;
   logic [31:0]       product_x;
+  logic              product_load;
   logic [31:0]       product_y;
   logic              fold_valid;
   logic [8:0]        fold_lag;
@@ -380,8 +382,11 @@
 
   rapd_fft #(.LANES(LANES)) u_fft (
     .clk              (fft_gclk),
+    .free_clk         (clk),
+    .clock_enable     (fft_active || reset_active),
     .rst_n            (rst_async_n),
     .rst_sync_n       (rst_sync_n),
+    .scan_en          (scan_en),
     .start_forward    (fft_start_forward),
     .start_hypothesis (fft_start_hypothesis),
     .start_cancel     (fft_start_cancel),
@@ -403,6 +408,7 @@
     .preamble_rd_addr (preamble_rd_addr),
     .preamble_rd_data (preamble_rd_data),
     .product_x        (product_x),
+    .product_load     (product_load),
     .product_y        (product_y),
     .fold_valid       (fold_valid),
     .fold_lag         (fold_lag),
@@ -420,6 +426,7 @@
   rapd_sram_bank u_bank_ram [3:0] (
     .clk     (clk),
     .scan_en (scan_en),
+    .reset_active (reset_active),
     .wr_en   (bank_wr_en),
     .wr_addr (bank_wr_addr),
     .wr_data (bank_wr_data),
@@ -434,6 +441,7 @@
   rapd_sram_preamble u_preamble_ram (
     .clk     (clk),
     .scan_en (scan_en),
+    .reset_active (reset_active),
     .wr_en   (preamble_wr_en),
     .wr_addr (preamble_wr_addr),
     .wr_data (preamble_wr_data),
@@ -460,10 +468,14 @@
 
   rapd_correlator u_correlator (
     .clk           (correlator_gclk),
+    .free_clk      (clk),
+    .clock_enable  (correlator_active || reset_active),
     .rst_n         (rst_async_n),
     .rst_sync_n    (rst_sync_n),
+    .scan_en       (scan_en),
     .product_x     (product_x),
     .product_p     (preamble_rd_data),
+    .product_load  (product_load),
     .product_y     (product_y),
     .code          (code),
     .peak_clear    (peak_clear),
@@ -487,6 +499,7 @@
   rapd_sram_plane u_plane_ram (
     .clk     (clk),
     .scan_en (scan_en),
+    .reset_active (reset_active),
     .wr_en   (plane_wr_en),
     .wr_addr (plane_wr_addr),
     .wr_data (plane_wr_data),
diff -ruN a/rtl/rapd_correlator.sv b/rtl/rapd_correlator.sv
--- a/rtl/rapd_correlator.sv	2026-12-22 18:40:25.310576654 +0000
+++ b/rtl/rapd_correlator.sv	2026-12-22 18:56:05.416585714 +0000
@@ -1,12 +1,16 @@
 // Preamble product, correlation plane fold and running peak of one search.
 module rapd_correlator (
   input  logic        clk,
+  input  logic        free_clk,                // ahead of the unit's clock gate
+  input  logic        clock_enable,            // the unit clock gate's enable
   input  logic        rst_n,
   input  logic        rst_sync_n,
+  input  logic        scan_en,
 
   // product of the Doppler-shifted spectrum and the conjugate preamble
   input  logic [31:0] product_x,             // {im, re}, ahead of E3
   input  logic [15:0] product_p,             // {Q, I}, ahead of E3
+  input  logic        product_load,          // product_x and product_p carry a point
   output logic [31:0] product_y,             // of the point in E3
 
   // fold
@@ -118,8 +122,16 @@
   logic [24:0] product_re_carry;
   logic [24:0] product_im_sum;
   logic [24:0] product_im_carry;
+  logic        product_gclk;
 
-  always_ff @(posedge clk) begin
+  rapd_local_clock_gate u_product_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && product_load),
+    .test_enable (scan_en),
+    .gclk        (product_gclk)
+  );
+
+  always_ff @(posedge product_gclk) begin
     product_re_sum <= re_level2_sum;
     product_re_carry <= re_level2_carry;
     product_im_sum <= im_level2_sum;
@@ -161,6 +173,14 @@
   logic        valid_f0;
   logic [8:0]  lag_f0;
   logic [31:0] y_f0;
+  logic        f0_gclk;
+
+  rapd_local_clock_gate u_f0_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && fold_valid),
+    .test_enable (scan_en),
+    .gclk        (f0_gclk)
+  );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -170,7 +190,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge f0_gclk) begin
     lag_f0 <= fold_lag;
     y_f0 <= fold_y;
   end
@@ -184,7 +204,8 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The macro samples the address only with the read select, so it may rest between points.
+  always_ff @(posedge f0_gclk) begin
     plane_rd_addr <= fold_lag;
   end
 
@@ -228,6 +249,14 @@
   logic [31:0] y_f1;
   logic [31:0] square_sum_f1;
   logic [31:0] square_carry_f1;
+  logic        f1_gclk;
+
+  rapd_local_clock_gate u_f1_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && valid_f0),
+    .test_enable (scan_en),
+    .gclk        (f1_gclk)
+  );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -237,7 +266,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge f1_gclk) begin
     lag_f1 <= lag_f0;
     y_f1 <= y_f0;
     square_sum_f1 <= square_level2_sum;
@@ -250,6 +279,7 @@
   logic [8:0]  lag_f2;
   logic [31:0] y_f2;
   logic [28:0] mag_f2;
+  logic        f2_gclk;
 
   assign square_total = square_sum_f1 + square_carry_f1;
 
@@ -261,7 +291,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  rapd_local_clock_gate u_f2_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && valid_f1),
+    .test_enable (scan_en),
+    .gclk        (f2_gclk)
+  );
+
+  always_ff @(posedge f2_gclk) begin
     lag_f2 <= lag_f1;
     y_f2 <= y_f1;
     mag_f2 <= square_total[31:3];
@@ -271,6 +308,7 @@
   // The plane word read for this lag left the macro at F2. Each lag is touched once per
   // hypothesis and hypotheses are far apart, so the read never meets a pending write.
   logic plane_better;
+  logic plane_write_gclk;
 
   assign plane_better = (code == 3'd0) || (mag_f2 > plane_rd_data[28:0]);
 
@@ -282,7 +320,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The macro samples address and data only with the write select, so they load with F2 points alone.
+  rapd_local_clock_gate u_plane_write_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && valid_f2),
+    .test_enable (scan_en),
+    .gclk        (plane_write_gclk)
+  );
+
+  always_ff @(posedge plane_write_gclk) begin
     plane_wr_addr <= lag_f2;
     plane_wr_data <= {code, mag_f2};
   end
@@ -292,6 +338,7 @@
   // The peak is the largest plane entry of those lags, so only a lag that raises its plane
   // entry can move it.
   logic peak_better;
+  logic peak_value_gclk;
 
   assign peak_better = valid_f2 && !lag_f2[8] && plane_better
                        && ((mag_f2 > peak_mag)
@@ -313,11 +360,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (peak_better) begin
-      peak_re <= y_f2[15:0];
-      peak_im <= y_f2[31:16];
-    end
+  rapd_local_clock_gate u_peak_value_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && peak_better),
+    .test_enable (scan_en),
+    .gclk        (peak_value_gclk)
+  );
+
+  always_ff @(posedge peak_value_gclk) begin
+    peak_re <= y_f2[15:0];
+    peak_im <= y_f2[31:16];
   end
 
   assign fold_busy = valid_f0 || valid_f1 || valid_f2;
diff -ruN a/rtl/rapd_fft.sv b/rtl/rapd_fft.sv
--- a/rtl/rapd_fft.sv	2026-12-22 18:40:25.310774745 +0000
+++ b/rtl/rapd_fft.sv	2026-12-22 18:56:09.365935430 +0000
@@ -5,8 +5,11 @@
   parameter int LANES = 2
 ) (
   input  logic        clk,
+  input  logic        free_clk,              // ahead of the unit's clock gate
+  input  logic        clock_enable,          // the unit clock gate's enable
   input  logic        rst_n,
   input  logic        rst_sync_n,
+  input  logic        scan_en,
 
   // commands
   input  logic        start_forward,
@@ -38,6 +41,7 @@
 
   // correlator
   output logic [31:0] product_x,             // X ahead of the E3 register
+  output logic        product_load,          // product_x carries a point
   input  logic [31:0] product_y,             // Y of the point in E3
   output logic        fold_valid,
   output logic [8:0]  fold_lag,
@@ -316,7 +320,10 @@
 
   rapd_xbar #(.PORTS(PORTS)) u_xbar (
     .clk          (clk),
+    .free_clk     (free_clk),
+    .clock_enable (clock_enable),
     .rst_sync_n   (rst_sync_n),
+    .scan_en      (scan_en),
     .rd_valid     (rd_valid),
     .rd_position  (rd_position),
     .rd_region    (rd_region),
@@ -334,6 +341,10 @@
     .bank_wr_data (bank_wr_data)
   );
 
+  // PRODUCT
+  // The correlator's product register takes the point that the banks return at E2.
+  assign product_load = issue_e[2] && (pass == PASS_PRODUCT);
+
   // LANE OPERANDS
   // Loads and products arrive one point a cycle, so the first point of each pair waits in hold.
   logic        lane_fire;
@@ -430,22 +441,7 @@
     .im      (twiddle_im)
   );
 
-  // LANES
-  logic [LANES-1:0][31:0] lane_sum;
-  logic [LANES-1:0][31:0] lane_difference;
-
-  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-    rapd_lane u_lane (
-      .clk        (clk),
-      .a          ((lane == 0) ? operand_a : rd_data[2*lane]),
-      .b          ((lane == 0) ? operand_b : rd_data[2*lane+1]),
-      .twiddle_re (twiddle_re),
-      .twiddle_im (twiddle_im),
-      .sum        (lane_sum[lane]),
-      .difference (lane_difference[lane])
-    );
-  end
-
+  // LANE VALIDS
   logic [2:0]      fire_e;             // E4 to E6
   logic [2:0][8:0] lane_count_e;
 
@@ -461,6 +457,37 @@
     lane_count_e <= {lane_count_e[1:0], lane_count};
   end
 
+  // LANES
+  // Only the butterfly passes write the outputs of lanes above the first, so those lanes
+  // load in PASS_BANK alone. The pass holds from the first issue to the end of the drain.
+  logic [LANES-1:0][31:0] lane_sum;
+  logic [LANES-1:0][31:0] lane_difference;
+  logic                   butterfly_pass;
+
+  assign butterfly_pass = (pass == PASS_BANK);
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
+    logic lane_used;
+
+    assign lane_used = (lane == 0) || butterfly_pass;
+
+    // Every lane register is behind a stage gate, and the gates take the clock
+    // ahead of the unit's gate with its enable, so the tree has one level of gates.
+    rapd_lane u_lane (
+      .clk        (free_clk),
+      .scan_en    (scan_en),
+      .load_e4    (clock_enable && lane_fire && lane_used),
+      .load_e5    (clock_enable && fire_e[0] && lane_used),
+      .load_e6    (clock_enable && fire_e[1] && lane_used),
+      .a          ((lane == 0) ? operand_a : rd_data[2*lane]),
+      .b          ((lane == 0) ? operand_b : rd_data[2*lane+1]),
+      .twiddle_re (twiddle_re),
+      .twiddle_im (twiddle_im),
+      .sum        (lane_sum[lane]),
+      .difference (lane_difference[lane])
+    );
+  end
+
   // WRITE REQUESTS
   logic       fire_e6;
   logic [8:0] count_e6;
diff -ruN a/rtl/rapd_lane.sv b/rtl/rapd_lane.sv
--- a/rtl/rapd_lane.sv	2026-12-22 18:40:25.310829538 +0000
+++ b/rtl/rapd_lane.sv	2026-12-22 18:43:08.019085971 +0000
@@ -1,6 +1,10 @@
 // Radix-2 decimation-in-frequency butterfly with a two-stage twiddle multiply.
 module rapd_lane (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        load_e4,          // a and b carry a butterfly
+  input  logic        load_e5,          // E4 holds a butterfly
+  input  logic        load_e6,          // E5 holds a butterfly
   input  logic [31:0] a,                // {im, re}, E3
   input  logic [31:0] b,
   input  logic [15:0] twiddle_re,       // E4
@@ -9,6 +13,33 @@
   output logic [31:0] difference
 );
 
+  // STAGE CLOCKS
+  // Each stage loads only with a butterfly entering it, and scan shift opens every gate.
+  logic e4_gclk;
+  logic e5_gclk;
+  logic e6_gclk;
+
+  rapd_local_clock_gate u_e4_clock_gate (
+    .clk         (clk),
+    .enable      (load_e4),
+    .test_enable (scan_en),
+    .gclk        (e4_gclk)
+  );
+
+  rapd_local_clock_gate u_e5_clock_gate (
+    .clk         (clk),
+    .enable      (load_e5),
+    .test_enable (scan_en),
+    .gclk        (e5_gclk)
+  );
+
+  rapd_local_clock_gate u_e6_clock_gate (
+    .clk         (clk),
+    .enable      (load_e6),
+    .test_enable (scan_en),
+    .gclk        (e6_gclk)
+  );
+
   // ADD AND SUBTRACT
   // The halved sum of two 16-bit values always fits 16 bits, so it needs no saturation.
   logic signed [15:0] a_re;
@@ -29,7 +60,7 @@
   logic signed [16:0] diff_re_e4;
   logic signed [16:0] diff_im_e4;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge e4_gclk) begin
     sum_e4 <= {sum_im[16:1], sum_re[16:1]};
     diff_re_e4 <= 17'(a_re) - 17'(b_re);
     diff_im_e4 <= 17'(a_im) - 17'(b_im);
@@ -116,7 +147,7 @@
   logic [32:0] im_carry_e5;
   logic [31:0] sum_e5;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge e5_gclk) begin
     re_sum_e5 <= re_level2_sum;
     re_carry_e5 <= re_level2_carry;
     im_sum_e5 <= im_level2_sum;
@@ -153,7 +184,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge e6_gclk) begin
     sum <= sum_e5;
     difference <= {im_out, re_out};
   end
diff -ruN a/rtl/rapd_xbar.sv b/rtl/rapd_xbar.sv
--- a/rtl/rapd_xbar.sv	2026-12-22 18:40:25.311114663 +0000
+++ b/rtl/rapd_xbar.sv	2026-12-22 18:56:05.416152161 +0000
@@ -5,7 +5,10 @@
   parameter int PORTS = 4
 ) (
   input  logic                   clk,
+  input  logic                   free_clk,         // ahead of the unit's clock gate
+  input  logic                   clock_enable,     // the unit clock gate's enable
   input  logic                   rst_sync_n,
+  input  logic                   scan_en,
 
   // read requests, one cycle before the address register
   input  logic [PORTS-1:0]       rd_valid,
@@ -59,7 +62,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // A bank samples its address only with its select, so the addresses rest while no bank
+  // is read.
+  logic rd_addr_gclk;
+
+  rapd_local_clock_gate u_rd_addr_clock_gate (
+    .clk         (free_clk),
+    .enable      (clock_enable && (|rd_en_next)),
+    .test_enable (scan_en),
+    .gclk        (rd_addr_gclk)
+  );
+
+  always_ff @(posedge rd_addr_gclk) begin
     bank_rd_addr <= rd_addr_next;
   end
 
@@ -84,8 +98,40 @@
 
   assign rd_first = rd_selected[0];
 
+  // READ DATA REGISTERS
+  // Each port's E3 register loads only with a point that the port requested.
+  logic [PORTS-1:0] rd_valid_e0;
+  logic [PORTS-1:0] rd_valid_e1;
+  logic [PORTS-1:0] rd_valid_e2;
+
   always_ff @(posedge clk) begin
-    rd_data <= rd_selected;
+    if (!rst_sync_n) begin
+      rd_valid_e0 <= '0;
+      rd_valid_e1 <= '0;
+      rd_valid_e2 <= '0;
+    end else begin
+      rd_valid_e0 <= rd_valid;
+      rd_valid_e1 <= rd_valid_e0;
+      rd_valid_e2 <= rd_valid_e1;
+    end
+  end
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_rd_data
+    logic        rd_data_gclk;
+    logic [31:0] rd_data_q;
+
+    rapd_local_clock_gate u_rd_data_clock_gate (
+      .clk         (free_clk),
+      .enable      (clock_enable && rd_valid_e2[p]),
+      .test_enable (scan_en),
+      .gclk        (rd_data_gclk)
+    );
+
+    always_ff @(posedge rd_data_gclk) begin
+      rd_data_q <= rd_selected[p];
+    end
+
+    assign rd_data[p] = rd_data_q;
   end
 
   // WRITE ROUTING
@@ -118,9 +164,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    bank_wr_addr <= wr_addr_next;
-    bank_wr_data <= wr_data_next;
+  // A bank samples its write address and data only with its select, so each bank's pair
+  // loads only with a write to that bank.
+  for (genvar j = 0; j < 4; j++) begin : g_wr_bank
+    logic        wr_gclk;
+    logic [7:0]  wr_addr_q;
+    logic [31:0] wr_data_q;
+
+    rapd_local_clock_gate u_wr_clock_gate (
+      .clk         (free_clk),
+      .enable      (clock_enable && wr_en_next[j]),
+      .test_enable (scan_en),
+      .gclk        (wr_gclk)
+    );
+
+    always_ff @(posedge wr_gclk) begin
+      wr_addr_q <= wr_addr_next[j];
+      wr_data_q <= wr_data_next[j];
+    end
+
+    assign bank_wr_addr[j] = wr_addr_q;
+    assign bank_wr_data[j] = wr_data_q;
   end
 
   // PORT CONFLICTS
diff -ruN a/rtl/sky130/rapd_local_clock_gate.sv b/rtl/sky130/rapd_local_clock_gate.sv
--- a/rtl/sky130/rapd_local_clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sky130/rapd_local_clock_gate.sv	2026-12-22 18:43:08.027300290 +0000
@@ -0,0 +1,16 @@
+// Clock gate for one register group or one SRAM port, smaller than a unit's.
+module rapd_local_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gclk
+);
+
+  sky130_fd_sc_hd__sdlclkp_2 u_gate (
+    .CLK  (clk),
+    .GATE (enable),
+    .SCE  (test_enable),
+    .GCLK (gclk)
+  );
+
+endmodule
diff -ruN a/rtl/sky130/rapd_sram_bank.sv b/rtl/sky130/rapd_sram_bank.sv
--- a/rtl/sky130/rapd_sram_bank.sv	2026-12-22 18:40:25.320410250 +0000
+++ b/rtl/sky130/rapd_sram_bank.sv	2026-12-22 18:43:20.338117005 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_bank (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,24 +13,65 @@
 
   logic [31:0] macro_dout;
   logic [31:0] read_q;
+  logic        read_register_clk;
+  logic        write_select;
+  logic        write_select_q;
+  logic        write_clk;
+  logic        read_select;
+  logic        read_select_q;
+  logic        read_clk;
 
+  // PORT SELECTS
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign write_select = wr_en & ~scan_en;
+  assign read_select  = rd_en & ~scan_en;
+
+  always_ff @(posedge clk) begin
+    write_select_q <= write_select;
+    read_select_q  <= read_select;
+  end
+
+  // PORT CLOCKS
+  // A port's word line stays open while its clock is low after a selected edge, so each
+  // gate passes one more edge after the last select. The core reset opens the gates so
+  // that the macro's select registers leave their power-up state.
+  rapd_local_clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_select | write_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (write_clk)
+  );
+
+  rapd_local_clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_select | read_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (read_clk)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
-    .csb0   (~wr_en | scan_en),
+    .clk0   (write_clk),
+    .csb0   (~write_select),
     .web0   (1'b0),
     .wmask0 (4'hf),
     .addr0  (wr_addr),
     .din0   (wr_data),
     .dout0  (),
-    .clk1   (clk),
-    .csb1   (~rd_en | scan_en),
+    .clk1   (read_clk),
+    .csb1   (~read_select),
     .addr1  (rd_addr),
     .dout1  (macro_dout)
   );
 
   // READ REGISTER
-  always_ff @(posedge clk)
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (read_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rd_data = read_q;
diff -ruN a/rtl/sky130/rapd_sram_capture.sv b/rtl/sky130/rapd_sram_capture.sv
--- a/rtl/sky130/rapd_sram_capture.sv	2026-12-22 18:40:25.325717877 +0000
+++ b/rtl/sky130/rapd_sram_capture.sv	2026-12-22 18:43:20.338387542 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_capture (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        en,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -11,13 +12,34 @@
 
   logic [31:0] macro_dout;
   logic [31:0] read_q;
+  logic        read_register_clk;
+  logic        port_select;
+  logic        port_select_q;
+  logic        port_clk;
+
+  // PORT SELECT
+  // Scan shift deselects every port, so chain data never reaches the array.
+  assign port_select = en & ~scan_en;
+
+  always_ff @(posedge clk)
+    port_select_q <= port_select;
+
+  // PORT CLOCK
+  // The port's word line stays open while its clock is low after a selected edge, so the
+  // gate passes one more edge after the last select. The core reset opens the gate so
+  // that the macro's select register leaves its power-up state.
+  rapd_local_clock_gate u_port_clock_gate (
+    .clk         (clk),
+    .enable      (port_select | port_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (port_clk)
+  );
 
   // Port 1 is unused. Its clock is held high, which keeps its word line and sense enables off whatever
   // state its select and address registers powered up in; a low clock would leave a selected row open.
-  // Scan shift deselects every port, so chain data never reaches the array.
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
-    .csb0   (~en | scan_en),
+    .clk0   (port_clk),
+    .csb0   (~port_select),
     .web0   (~we),
     .wmask0 (4'hf),
     .addr0  (addr),
@@ -30,7 +52,14 @@
   );
 
   // READ REGISTER
-  always_ff @(posedge clk)
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (port_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rdata = read_q;
diff -ruN a/rtl/sky130/rapd_sram_plane.sv b/rtl/sky130/rapd_sram_plane.sv
--- a/rtl/sky130/rapd_sram_plane.sv	2026-12-22 18:40:25.320767370 +0000
+++ b/rtl/sky130/rapd_sram_plane.sv	2026-12-22 18:43:20.338657539 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_plane (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
   input  logic [31:0] wr_data,
@@ -12,24 +13,65 @@
 
   logic [31:0] macro_dout;
   logic [31:0] read_q;
+  logic        read_register_clk;
+  logic        write_select;
+  logic        write_select_q;
+  logic        write_clk;
+  logic        read_select;
+  logic        read_select_q;
+  logic        read_clk;
 
+  // PORT SELECTS
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign write_select = wr_en & ~scan_en;
+  assign read_select  = rd_en & ~scan_en;
+
+  always_ff @(posedge clk) begin
+    write_select_q <= write_select;
+    read_select_q  <= read_select;
+  end
+
+  // PORT CLOCKS
+  // A port's word line stays open while its clock is low after a selected edge, so each
+  // gate passes one more edge after the last select. The core reset opens the gates so
+  // that the macro's select registers leave their power-up state.
+  rapd_local_clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_select | write_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (write_clk)
+  );
+
+  rapd_local_clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_select | read_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (read_clk)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
-    .csb0   (~wr_en | scan_en),
+    .clk0   (write_clk),
+    .csb0   (~write_select),
     .web0   (1'b0),
     .wmask0 (4'hf),
     .addr0  (wr_addr),
     .din0   (wr_data),
     .dout0  (),
-    .clk1   (clk),
-    .csb1   (~rd_en | scan_en),
+    .clk1   (read_clk),
+    .csb1   (~read_select),
     .addr1  (rd_addr),
     .dout1  (macro_dout)
   );
 
   // READ REGISTER
-  always_ff @(posedge clk)
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (read_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= macro_dout;
 
   assign rd_data = read_q;
diff -ruN a/rtl/sky130/rapd_sram_preamble.sv b/rtl/sky130/rapd_sram_preamble.sv
--- a/rtl/sky130/rapd_sram_preamble.sv	2026-12-22 18:40:25.320942098 +0000
+++ b/rtl/sky130/rapd_sram_preamble.sv	2026-12-22 18:43:20.338929198 +0000
@@ -2,6 +2,7 @@
 module rapd_sram_preamble (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        reset_active,
   input  logic        wr_en,
   input  logic [9:0]  wr_addr,
   input  logic [7:0]  wr_data,
@@ -14,27 +15,69 @@
   logic [7:0]  real_dout;
   logic [7:0]  imag_dout;
   logic [15:0] read_q;
+  logic        read_register_clk;
+  logic        port0_select;
+  logic        port0_select_q;
+  logic        port0_clk;
+  logic        port1_select;
+  logic        port1_select_q;
+  logic        port1_clk;
 
   // PORT 0: WRITE, OR THE I BYTE
   assign port0_addr = wr_en ? wr_addr : {rd_addr, 1'b0};
 
+  // PORT SELECTS
   // Scan shift deselects every port, so chain data never reaches the array.
+  assign port0_select = (wr_en | rd_en) & ~scan_en;
+  assign port1_select = rd_en & ~scan_en;
+
+  always_ff @(posedge clk) begin
+    port0_select_q <= port0_select;
+    port1_select_q <= port1_select;
+  end
+
+  // PORT CLOCKS
+  // A port's word line stays open while its clock is low after a selected edge, so each
+  // gate passes one more edge after the last select. The core reset opens the gates so
+  // that the macro's select registers leave their power-up state.
+  rapd_local_clock_gate u_port0_clock_gate (
+    .clk         (clk),
+    .enable      (port0_select | port0_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (port0_clk)
+  );
+
+  rapd_local_clock_gate u_port1_clock_gate (
+    .clk         (clk),
+    .enable      (port1_select | port1_select_q | reset_active),
+    .test_enable (1'b0),
+    .gclk        (port1_clk)
+  );
+
   sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-    .clk0   (clk),
-    .csb0   (~(wr_en | rd_en) | scan_en),
+    .clk0   (port0_clk),
+    .csb0   (~port0_select),
     .web0   (~wr_en),
     .wmask0 (1'b1),
     .addr0  (port0_addr),
     .din0   (wr_data),
     .dout0  (real_dout),
-    .clk1   (clk),
-    .csb1   (~rd_en | scan_en),
+    .clk1   (port1_clk),
+    .csb1   (~port1_select),
     .addr1  ({rd_addr, 1'b1}),
     .dout1  (imag_dout)
   );
 
   // READ REGISTER
-  always_ff @(posedge clk)
+  // Port 0 is also selected for byte writes, so port 1's select alone marks a coefficient read.
+  rapd_local_clock_gate u_read_register_gate (
+    .clk         (clk),
+    .enable      (port1_select_q),
+    .test_enable (scan_en),
+    .gclk        (read_register_clk)
+  );
+
+  always_ff @(posedge read_register_clk)
     read_q <= {imag_dout, real_dout};
 
   assign rd_data = read_q;
