// Preamble spectrum of 512 x 16 bits on the IHP single-port macro, written one byte at a time.
module rapd_sram_preamble (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [7:0]  wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic [8:0]  macro_addr;
  logic [15:0] byte_mask;
  logic [15:0] macro_dout;
  logic [15:0] read_q;

  // BYTE WRITE, OR COEFFICIENT READ
  assign macro_addr = wr_en ? wr_addr[9:1] : rd_addr;
  assign byte_mask  = wr_addr[0] ? 16'hff00 : 16'h00ff;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en | rd_en),
    .A_WEN       (wr_en),
    .A_REN       (~wr_en),
    .A_ADDR      (macro_addr),
    .A_DIN       ({wr_data, wr_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (byte_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // The macro reads within the cycle. The register keeps the latency equal to the sky130 build.
  always_ff @(posedge clk)
    read_q <= macro_dout;

  assign rd_data = read_q;

endmodule
