// Capture window memory of 512 x 32 bits on the sky130 1RW+1R macro.
module rapd_sram_capture (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic [31:0] read_q;

  // Port 1 is unused. It gets no clock, so no clock net reaches the macro side that faces the core edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // READ REGISTER
  always_ff @(posedge clk)
    read_q <= macro_dout;

  assign rdata = read_q;

endmodule
