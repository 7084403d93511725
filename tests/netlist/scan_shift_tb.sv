module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  real               period_ns = 40.0;
  int                cycles;
  string             pattern_file;
  logic              clk = 0;
  logic              csr_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];

  rapd dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .csr_clk        (csr_clk),
    .csr_rst_n      (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // One generator toggles both, so their edges coincide as in shift mode.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = ~clk;
      csr_clk = ~csr_clk;
    end
  end

  // SHIFT
  // Each pattern word is applied on a falling edge, and scan_out is printed
  // an eighth of a period before the next rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: +cycles=1..%0d and +pattern=FILE are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      #(period_ns * 3 / 8);
      $display("SHIFT %0d %b", k, scan_out);
      #(period_ns * 5 / 8);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end
endmodule
