module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 12.5;
  localparam int RESET_CYCLES = 24;     // clk cycles with both resets asserted
  localparam int JUDGE_FROM = 12;       // first clk cycle judged, once both resets have acted
  localparam int HANDSHAKE_LIMIT = 64;  // csr_clk cycles a handshake may take
  localparam int WATCHDOG = 20_000;     // clk cycles
  localparam int REPORTED = 40;         // unknown outputs printed

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] ID = 12'h014;
  localparam logic [11:0] PREAMBLE = 12'h400;

  // CLOCKS
  // Both from one generator, csr_clk rising with every other clk edge. clk
  // inputs change on the clk falling edge and outputs are read a quarter
  // period before the next rising edge; csr_clk inputs change on the clk
  // falling edge after a csr_clk rising edge.
  logic clk = 0;
  logic csr_clk = 0;
  logic clk_drive = 0;
  logic clk_sample = 0;
  logic csr_drive = 0;
  logic csr_sample = 0;
  int   cycle = 0;

  initial begin
    real quarter = CLK_NS / 4.0;
    forever begin
      clk = 1;
      csr_clk = 1;
      cycle++;
      #(2 * quarter);
      clk = 0;
      clk_drive = 1;
      csr_drive = 1;
      #(quarter);
      clk_sample = 1;
      #(quarter);
      clk = 1;
      csr_clk = 0;
      cycle++;
      clk_drive = 0;
      csr_drive = 0;
      clk_sample = 0;
      #(2 * quarter);
      clk = 0;
      clk_drive = 1;
      #(quarter);
      clk_sample = 1;
      csr_sample = 1;
      #(quarter);
      clk_drive = 0;
      clk_sample = 0;
      csr_sample = 0;
    end
  end

  // DESIGN
  logic        rst_n = 0;
  logic        csr_rst_n = 0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 0;
  wire  [7:0]  scan_out;

  rapd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Control outputs are judged at every clk sample point from JUDGE_FROM on;
  // response and record data only while their valid is high.
  bit judge = 0;
  int checks = 0;
  int unknown = 0;
  int unknown_by_output [string];
  int wrong = 0;
  string step = "reset";

  function automatic void check(input string name, input logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_output[name]++;
      if (unknown <= REPORTED)
        $display("XPROP X %s cycle %0d value %b in %s", name, cycle, value, step);
    end
  endfunction

  always @(posedge clk_sample) begin
    if (judge) begin
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("scan_out", scan_out);
      if (s_axil_bvalid === 1)
        check("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1)
        check("s_axil_rdata/rresp", {s_axil_rresp, s_axil_rdata});
      if (m_axis_tvalid === 1)
        check("m_axis_tdata", m_axis_tdata);
    end
    if (cycle > WATCHDOG) begin
      $display("XPROP STALL watchdog in step %s", step);
      finish_run();
    end
  end

  function automatic void fail(input string message);
    wrong++;
    $display("XPROP WRONG cycle %0d %s: %s", cycle, step, message);
  endfunction

  task automatic finish_run();
    foreach (unknown_by_output[name])
      $display("XPROP OUTPUT %s unknown %0d", name, unknown_by_output[name]);
    $display("XPROP END cycles %0d checks %0d unknown %0d wrong %0d", cycle, checks, unknown, wrong);
    $finish;
  endtask

  // AXI4-LITE
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = 2'b00);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;

    @(posedge csr_drive);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    while (!(address_done && data_done) && waited < HANDSHAKE_LIMIT) begin
      @(posedge csr_sample);
      if (s_axil_awvalid && s_axil_awready === 1)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1)
        data_done = 1;
      @(posedge csr_drive);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      waited++;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (!(address_done && data_done)) begin
      fail($sformatf("write to 0x%03h not taken", address));
      return;
    end
    s_axil_bready = 1;
    waited = 0;
    do begin
      @(posedge csr_sample);
      waited++;
    end while (s_axil_bvalid !== 1 && waited < HANDSHAKE_LIMIT);
    if (s_axil_bvalid !== 1)
      fail($sformatf("no response to the write to 0x%03h", address));
    else if (s_axil_bresp !== expected)
      fail($sformatf("write to 0x%03h answered %b", address, s_axil_bresp));
    @(posedge csr_drive);
    s_axil_bready = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    data = 'x;
    @(posedge csr_drive);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    do begin
      @(posedge csr_sample);
      waited++;
    end while (s_axil_arready !== 1 && waited < HANDSHAKE_LIMIT);
    @(posedge csr_drive);
    s_axil_arvalid = 0;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("read of 0x%03h not taken", address));
      return;
    end
    s_axil_rready = 1;
    waited = 0;
    do begin
      @(posedge csr_sample);
      waited++;
    end while (s_axil_rvalid !== 1 && waited < HANDSHAKE_LIMIT);
    if (s_axil_rvalid !== 1)
      fail($sformatf("no data for the read of 0x%03h", address));
    else
      data = s_axil_rdata;
    @(posedge csr_drive);
    s_axil_rready = 0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read(address, data);
    if (data !== expected)
      fail($sformatf("0x%03h reads %h, expected %h", address, data, expected));
  endtask

  // STREAM
  int accepted = 0;

  task automatic stream(input int count);
    int sent = 0;
    int waited = 0;

    while (sent < count && waited < 8 * count) begin
      @(posedge clk_drive);
      s_axis_tvalid = 1;
      s_axis_tdata = {16'(sent * 3), 16'(sent * 7)};
      @(posedge clk_sample);
      if (s_axis_tready === 1)
        sent++;
      waited++;
    end
    @(posedge clk_drive);
    s_axis_tvalid = 0;
    accepted += sent;
    if (sent < count)
      fail($sformatf("%0d of %0d samples taken", sent, count));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    // both resets from time zero, judged once they have acted
    repeat (JUDGE_FROM) @(posedge clk_drive);
    judge = 1;
    repeat (RESET_CYCLES - JUDGE_FROM) @(posedge clk_drive);
    @(posedge csr_drive);
    rst_n = 1;
    csr_rst_n = 1;
    step = "release";
    repeat (8) @(posedge clk_drive);

    step = "registers";
    read_check(ID, 32'h5241_5044);
    write(THRESHOLD, 32'h0000_1234);
    read_check(THRESHOLD, 32'h0000_1234);
    write(PREAMBLE, 32'h0403_0201);
    read_check(CTRL, 32'h0000_0000);
    write(CTRL, 32'h0000_0001);

    step = "stream";
    stream(96);
    read(STATUS, data);

    // core reset alone, with the stream still offered
    step = "core reset";
    fork
      stream(64);
      begin
        repeat (10) @(posedge clk_drive);
        rst_n = 0;
        repeat (16) @(posedge clk_drive);
        rst_n = 1;
      end
    join
    read(STATUS, data);

    // csr reset alone
    step = "csr reset";
    @(posedge csr_drive);
    csr_rst_n = 0;
    repeat (8) @(posedge csr_drive);
    csr_rst_n = 1;
    repeat (4) @(posedge csr_drive);
    read_check(CTRL, 32'h0000_0000);
    read_check(THRESHOLD, 32'h0000_4000);

    step = "end";
    repeat (16) @(posedge clk_drive);
    finish_run();
  end
endmodule
