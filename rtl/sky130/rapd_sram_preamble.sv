// Preamble spectrum of 1024 x 8 bits on the sky130 1RW+1R macro, read as one 16-bit coefficient a cycle.
module rapd_sram_preamble (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [7:0]  wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic [9:0]  port0_addr;
  logic [7:0]  real_dout;
  logic [7:0]  imag_dout;
  logic [15:0] read_q;

  // PORT 0: WRITE, OR THE I BYTE
  assign port0_addr = wr_en ? wr_addr : {rd_addr, 1'b0};

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~(wr_en | rd_en)),
    .web0   (~wr_en),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (wr_data),
    .dout0  (real_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  ({rd_addr, 1'b1}),
    .dout1  (imag_dout)
  );

  // READ REGISTER
  always_ff @(posedge clk)
    read_q <= {imag_dout, real_dout};

  assign rd_data = read_q;

endmodule
