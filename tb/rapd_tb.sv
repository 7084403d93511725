module rapd_tb;
  import rapd_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] LIMIT = 12'h00C;
  localparam logic [11:0] RECIP = 12'h010;
  localparam logic [11:0] ID = 12'h014;
  localparam logic [11:0] PREAMBLE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5241_5044;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_4000;
  localparam logic [31:0] LIMIT_RESET = 32'd4;
  localparam logic [31:0] RECIP_RESET = 32'h0000_0400;
  localparam logic [31:0] THRESHOLD_MASK = 32'h1FFF_FFFF;
  localparam logic [31:0] RECIP_MASK = 32'h0000_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int BUSY_BIT = 0;
  localparam int CORE_RESET_BIT = 1;
  localparam int CAPTURE_ACTIVE_BIT = 2;

  localparam int MAX_ERRORS = 20;
  localparam longint WINDOW_BUDGET = 200_000;   // clk cycles a window may take before the watchdog fires

  // CLOCKS
  // One generator makes both clocks, so that every csr_clk rising edge falls
  // in the same time step as a clk rising edge. Inputs of both domains change
  // on the clk falling edge. clk outputs are read a quarter period before the
  // next clk edge, csr_clk outputs a quarter clk period before the next
  // csr_clk edge.
  real         period_ns;
  logic        clk = 0;
  logic        csr_clk = 0;
  logic        clk_drive = 0;
  logic        clk_sample = 0;
  logic        csr_drive = 0;
  logic        csr_sample = 0;
  logic [63:0] cycle = 0;          // clk rising edges so far
  logic [63:0] csr_cycle = 0;      // csr_clk rising edges so far

  initial begin
    real quarter;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    quarter = period_ns / 4.0;
    forever begin
      clk = 1;
      csr_clk = 1;
      cycle = cycle + 1;
      csr_cycle = csr_cycle + 1;
      #(2 * quarter);
      clk = 0;
      clk_drive = 1;
      csr_drive = 1;
      #(quarter);
      clk_sample = 1;
      #(quarter);
      clk = 1;
      csr_clk = 0;
      cycle = cycle + 1;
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
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [7:0]  scan_out;
  logic        test_mode = 0;

  rapd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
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
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // AGENTS
  rapd_stream_source u_source (
    .drive  (clk_drive),
    .sample (clk_sample),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  rapd_record_sink u_sink (
    .drive  (clk_drive),
    .sample (clk_sample),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  rapd_axil_master u_axil (
    .csr_clk (csr_clk),
    .drive   (csr_drive),
    .sample  (csr_sample),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // CHECK STATE
  string       test;
  int          seed = 1;
  int          errors = 0;
  string       phase = "reset";
  longint      deadline = 100_000;
  bit          stream_checks = 0;     // stream outputs known once reset has acted
  bit          stream_quiet = 0;      // s_axis_tready and m_axis_tvalid must be low
  bit          tready_high = 0;       // s_axis_tready must be high

  function automatic int total_errors();
    return errors + u_source.errors + u_sink.errors + u_axil.errors + clock_errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0t %s: %s", $realtime, phase, message);
  endfunction

  function automatic void set_phase(input string name, input longint budget);
    phase = name;
    deadline = cycle + budget;
    $display("%0t phase %s", $realtime, name);
  endfunction

  task automatic finish_run();
    $display("%0t run %s ends after %0d clk cycles", $realtime, test, cycle);
    report_clock_gates();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in run %s", total_errors(), test);
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk_sample) begin
    if (cycle > deadline) begin
      fail($sformatf("watchdog: phase not finished after its budget (%0d records of %0d taken, %0d samples sent)",
                     u_sink.received, u_sink.expected_count, u_source.accepted));
      finish_run();
    end
    if (total_errors() >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d failed checks", total_errors());
      finish_run();
    end
  end

  // STREAM PORT CHECKS
  always @(posedge clk_sample) begin
    if (stream_checks && $isunknown({s_axis_tready, m_axis_tvalid}))
      fail("s_axis_tready or m_axis_tvalid unknown");
    if (stream_quiet && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("stream port active in reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready,
                     m_axis_tvalid));
    if (tready_high && !s_axis_tready)
      fail("s_axis_tready low while the capture is disabled");
  end

  // IDLE UNITS
  // A group of units is idle while the ports and the bench's own state show
  // that it has nothing to do, and its clock gate must then close. The
  // register block is idle with no AXI4-Lite request offered or in progress
  // and no response waiting. The engine is idle from the time BUSY reads 0
  // after ENABLE was cleared until ENABLE is set again, and the report path
  // is idle in that time whenever no record is offered. The capture is idle
  // while ENABLE is 1, no sample is offered and the engine has finished its
  // last window. It is not judged while ENABLE is 0, because its clock then
  // runs.
  bit engine_parked = 0;
  bit capture_parked = 0;
  bit enable_written = 0;       // the last CTRL write set ENABLE, and no csr reset came since

  always @(negedge csr_rst_n)
    enable_written = 0;

  function automatic void count_idle(input clock_group_t group, input bit idle);
    idle_cycles[group] = idle ? idle_cycles[group] + 1 : 0;
    if (idle_cycles[group] > longest_idle[group])
      longest_idle[group] = idle_cycles[group];
  endfunction

  always @(posedge clk_sample) begin
    if (rst_n !== 1)
      capture_parked = 0;
    count_idle(CLOCK_ENGINE, engine_parked && rst_n === 1);
    count_idle(CLOCK_REPORT, engine_parked && rst_n === 1 && m_axis_tvalid === 0);
    count_idle(CLOCK_CAPTURE, capture_parked && s_axis_tvalid === 0 && !u_source.busy);
  end

  always @(posedge csr_sample)
    count_idle(CLOCK_CSR, csr_rst_n === 1
               && {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bvalid, s_axil_rvalid} === 5'b00000
               && {s_axil_awready, s_axil_wready, s_axil_arready} === 3'b111);

  // The checkers bind to the unit clock gate cells in the extra bench
  // alone, since a bench that gate-level simulation runs may not reach
  // inside the design. Where the cells are inlined or resized, a run checks
  // some gates or none and says which.
  task automatic report_clock_gates();
    string missing = "";

    for (int i = 0; i < UNIT_CLOCK_GATES; i++)
      if (!clock_gates_seen[i])
        missing = {missing, " ", GATE_NAMES[i]};
    if (clock_gates_bound > $countones(clock_gates_seen)) begin
      errors++;
      $display("BENCH FAIL: %0d clock gate checkers bound for %0d unit clock gates", clock_gates_bound,
               $countones(clock_gates_seen));
    end
    if (clock_gates_bound == 0)
      $display("idle clock check not applied: no clock gate checker bound in this simulation");
    else if (missing != "")
      $display("idle clock check applied to %0d unit clock gates, not to%s", $countones(clock_gates_seen), missing);
    else
      $display("idle clock check applied to all %0d unit clock gates", UNIT_CLOCK_GATES);
    $display("longest idle stretches, cycles of each clock: registers %0d, capture %0d, engine %0d, report %0d",
             longest_idle[CLOCK_CSR], longest_idle[CLOCK_CAPTURE], longest_idle[CLOCK_ENGINE],
             longest_idle[CLOCK_REPORT]);
  endtask

  // WAITS
  task automatic clk_drives(input int n);
    repeat (n) @(posedge clk_drive);
  endtask

  task automatic clk_samples(input int n);
    repeat (n) @(posedge clk_sample);
  endtask

  task automatic csr_drives(input int n);
    repeat (n) @(posedge csr_drive);
  endtask

  task automatic csr_samples(input int n);
    repeat (n) @(posedge csr_sample);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY,
                           input int order = 0, input int gap = 0);
    logic [1:0] resp;
    longint accepted;

    if (address == CTRL && strobe[0]) begin
      capture_parked = 0;
      enable_written = data[0];
      if (data[0])
        engine_parked = 0;
    end
    u_axil.write(address, data, strobe, resp, accepted, order, gap);
    if (resp !== expected)
      fail($sformatf("write 0x%08h (strobe %b) to 0x%03h answered %b, expected %b", data, strobe, address, resp,
                     expected));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint accepted;

    u_axil.read(address, data, resp, accepted);
    if (resp !== OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, resp));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  function automatic logic [31:0] limit_clamp(input logic [31:0] value);
    if (value == 0)
      return 1;
    if (value > 4)
      return 4;
    return value;
  endfunction

  // TEST CASES
  string       case_name;
  logic [31:0] case_config [0:4];
  logic [31:0] case_preamble [0:255];
  int          case_samples;
  int          case_records;

  function automatic int count_lines(input string path);
    int fd;
    int n = 0;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1)
        n++;
    $fclose(fd);
    return n;
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int lines;

    case_name = name;
    lines = count_lines({folder, "config.hex"});
    if (lines != 5) begin
      fail($sformatf("case %s: config.hex missing or not 5 lines (%0d)", name, lines));
      finish_run();
    end
    $readmemh({folder, "config.hex"}, case_config);
    lines = count_lines({folder, "preamble.hex"});
    if (lines != 256) begin
      fail($sformatf("case %s: preamble.hex missing or not 256 lines (%0d)", name, lines));
      finish_run();
    end
    $readmemh({folder, "preamble.hex"}, case_preamble);
    case_samples = case_config[3];
    case_records = case_config[4];
    lines = count_lines({folder, "samples.hex"});
    if (lines != case_samples) begin
      fail($sformatf("case %s: samples.hex has %0d lines, config gives %0d", name, lines, case_samples));
      finish_run();
    end
    lines = count_lines({folder, "expected.hex"});
    if (lines != case_records && !(case_records == 0 && lines <= 0)) begin
      fail($sformatf("case %s: expected.hex has %0d lines, config gives %0d", name, lines, case_records));
      finish_run();
    end
    u_source.load({folder, "samples.hex"}, case_samples);
    u_sink.load({folder, "expected.hex"}, case_records);
    $display("%0t case %s: %0d samples, %0d records, threshold 0x%08h, limit 0x%08h, recip 0x%08h",
             $realtime, name, case_samples, case_records, case_config[0], case_config[1], case_config[2]);
  endtask

  function automatic longint case_budget(input int interval = 4);
    int windows = case_samples >= 512 ? (case_samples - 256) / 256 : 0;
    return longint'(case_samples) * interval + (windows + 1) * WINDOW_BUDGET;
  endfunction

  // CONFIGURATION
  task automatic load_preamble(input int first = 0, input int last = 255);
    for (int j = first; j <= last; j++)
      reg_write(PREAMBLE + 12'(4 * j), case_preamble[j]);
  endtask

  task automatic configure_case();
    reg_write(THRESHOLD, case_config[0]);
    reg_write(LIMIT, case_config[1]);
    reg_write(RECIP, case_config[2]);
    reg_check(THRESHOLD, case_config[0] & THRESHOLD_MASK, "threshold read back");
    reg_check(LIMIT, limit_clamp(case_config[1]), "limit read back clamped");
    reg_check(RECIP, case_config[2] & RECIP_MASK, "recip read back");
    load_preamble();
  endtask

  task automatic set_enable(input bit on);
    reg_write(CTRL, {31'd0, on});
  endtask

  // Polls STATUS until BUSY, and CAPTURE_ACTIVE where asked, have read 0
  // three times in a row.
  task automatic wait_idle(input bit cleared = 0);
    logic [31:0] status;
    int quiet = 0;

    while (quiet < 3) begin
      read_status(status);
      quiet = status[BUSY_BIT] || (cleared && status[CAPTURE_ACTIVE_BIT]) ? 0 : quiet + 1;
      csr_drives(16);
    end
  endtask

  // Software's way back to window 0: clear ENABLE, then wait for BUSY and
  // CAPTURE_ACTIVE to read 0.
  task automatic disable_and_idle();
    set_enable(0);
    wait_idle(1);
    engine_parked = 1;
  endtask

  // Samples sent from two clk cycles after the response are kept; four
  // csr_clk cycles are left.
  task automatic enable_capture();
    logic [31:0] status;

    set_enable(1);
    csr_drives(4);
    read_status(status);
    if (status[CAPTURE_ACTIVE_BIT] !== 1)
      fail($sformatf("STATUS 0x%08h after ENABLE was set, expected CAPTURE_ACTIVE 1", status));
  endtask

  // Waits for every expected record after the samples are sent, then checks
  // that the engine stopped and nothing more came.
  task automatic collect_records();
    logic [31:0] status;
    int idle_polls = 0;

    while (u_sink.received < u_sink.expected_count) begin
      csr_drives(250);
      if (!u_source.busy) begin
        read_status(status);
        idle_polls = status[BUSY_BIT] ? 0 : idle_polls + 1;
        if (idle_polls >= 4) begin
          fail($sformatf("case %s: engine idle with %0d of %0d records taken", case_name, u_sink.received,
                         u_sink.expected_count));
          break;
        end
      end
    end
    wait_idle();
    capture_parked = enable_written && !u_source.busy;
    clk_drives(200);
    if (u_sink.received != u_sink.expected_count)
      fail($sformatf("case %s: %0d records taken, expected %0d", case_name, u_sink.received,
                     u_sink.expected_count));
  endtask

  // Streams the loaded case into an enabled design and checks its records.
  // Streams the first `count` samples, all by default, and expects the
  // records of the windows that they fill, or the first `records` of the
  // list where given.
  task automatic stream_case(input stream_mode_t mode = BACK_TO_BACK, input int param = 0,
                             input bit strict = 0, input int count = 0, input int records = -1);
    if (count == 0)
      count = case_samples;
    if (records < 0)
      records = count >= 512 ? u_sink.window_count((count - 512) / 256) : 0;
    u_sink.restart();
    u_sink.limit(records);
    fork
      u_source.send(0, count, mode, param, strict);
      collect_records();
    join
    $display("%0t case %s: %0d samples sent with %0d cycles held, %0d records taken with %0d cycles held",
             $realtime, case_name, u_source.accepted, u_source.stall_cycles, u_sink.received, u_sink.held_cycles);
  endtask

  // A whole case from a disabled, idle design: configuration, preamble,
  // enable, stream, records, and disabled again.
  task automatic play_case(input string name, input stream_mode_t mode = BACK_TO_BACK, input int param = 0,
                           input bit strict = 0, input int count = 0);
    load_case(name);
    set_phase({"case ", name}, case_budget(mode == INTERVAL ? param : 8) + 200_000);
    disable_and_idle();
    configure_case();
    enable_capture();
    stream_case(mode, param, strict, count);
    disable_and_idle();
  endtask

  // RESET
  // Both resets from time zero. Outputs are judged from the ninth cycle on,
  // once the asynchronous reset has surely acted, and the ports must stay
  // quiet until two edges of their clock after the release.
  task automatic reset_both();
    rst_n = 0;
    csr_rst_n = 0;
    clk_drives(8);
    stream_checks = 1;
    stream_quiet = 1;
    u_axil.checking = 1;
    u_axil.expect_quiet = 1;
    clk_drives(8);
    @(posedge csr_drive);
    rst_n = 1;
    csr_rst_n = 1;
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        @(posedge clk_drive);
        stream_quiet = 0;
        u_sink.checking = 1;
      end
      begin
        csr_samples(2);
        @(posedge csr_drive);
        u_axil.expect_quiet = 0;
      end
    join
    csr_samples(2);
    engine_parked = 1;
  endtask

  // CYCLE TARGETS
  task automatic until_csr_drive(input longint target);
    do
      @(posedge csr_drive);
    while (csr_cycle < target);
  endtask

  task automatic until_csr_sample(input longint target);
    do
      @(posedge csr_sample);
    while (csr_cycle < target);
  endtask

  task automatic until_received(input int n);
    while (u_sink.received < n)
      @(posedge clk_sample);
  endtask

  task automatic until_accepted(input int n);
    do
      @(posedge clk_sample);
    while (u_source.accepted < n && u_source.busy);
  endtask

  // CORE RESET IN TRAFFIC
  // Asserts rst_n on a clk drive strobe with the source still offering, holds
  // it, and releases it so that the next send starts in the first cycle
  // after the reset ends. Returns with the stream quiet check cleared.
  task automatic core_reset_in_traffic(input int hold_cycles, input logic [31:0] ctrl_kept, input bit offering,
                                       input int count);
    longint released;

    @(posedge clk_drive);
    rst_n = 0;
    stream_quiet = 1;
    u_sink.checking = 0;
    clk_samples(8);
    if (offering && s_axis_tvalid !== 1)
      fail("source not offering when the reset was asserted");

    // registers are kept, the csr side sees the reset
    reg_check(CTRL, ctrl_kept, "CTRL kept in core reset");
    reg_check(THRESHOLD, case_config[0] & THRESHOLD_MASK, "THRESHOLD kept in core reset");
    reg_check(LIMIT, limit_clamp(case_config[1]), "LIMIT kept in core reset");
    reg_check(RECIP, case_config[2] & RECIP_MASK, "RECIP kept in core reset");
    reg_check(STATUS, 32'h0000_0002, "STATUS in core reset");
    clk_drives(hold_cycles);

    @(posedge clk_sample);
    u_source.stop = 1;
    do
      @(posedge clk_drive);
    while (u_source.busy);

    rst_n = 1;
    released = cycle;
    @(posedge clk_sample);
    @(posedge clk_sample);
    u_sink.restart();
    fork
      u_source.send(0, count, BACK_TO_BACK);
    join_none
    @(posedge clk_drive);
    stream_quiet = 0;
    u_sink.checking = 1;
    for (int i = 0; i < 20 && u_source.first_taken < 0; i++)
      @(posedge clk_sample);
    if (u_source.first_taken < 0)
      fail("sample offered in the first cycle after the core reset not taken within 20 cycles");
    else if (u_source.first_taken != released + 3)
      fail($sformatf("sample offered in the first cycle after the core reset taken at clk edge %0d after the release, expected edge 3",
                     u_source.first_taken - released));
  endtask

  // RUNS
  task automatic run_workload();
    longint iteration_cycles;
    longint window_cycles;

    play_case("workload");
    u_sink.figures(iteration_cycles, window_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE window_cycles %0d", window_cycles);
  endtask

  // The first 512 samples fill an empty capture and come back to back.
  // Samples 512 to 767 come one every 320 cycles, while window 0 is
  // processed and window 1 loads.
  task automatic run_realrate();
    load_case("realrate");
    set_phase("case realrate", case_budget(320) + 200_000);
    disable_and_idle();
    configure_case();
    enable_capture();
    u_sink.restart();
    u_sink.limit(u_sink.window_count(1));
    fork
      begin
        u_source.send(0, 512, BACK_TO_BACK, 0, 1);
        clk_drives(319);
        u_source.send(512, 256, INTERVAL, 320, 1);
      end
      collect_records();
    join
    disable_and_idle();
  endtask

  // Windows 0 and 1 of the workload's samples run with LIMIT written
  // 0xFFFFFFFF and 0. The second value is written while window 0 is in
  // process and acts from window 1. The records come from the limit cases,
  // which share these samples. m_axis_tready is held low until the record
  // of window 1 has waited behind a full report path. LIMIT written 5 is
  // read back here and stored like 0xFFFFFFFF.
  function automatic void add_case_records(input string name, input int window);
    string folder = {"tests/cases/", name, "/"};
    logic [31:0] config_words [0:4];

    $readmemh({folder, "config.hex"}, config_words);
    if (config_words[0] != case_config[0] || config_words[2] != case_config[2])
      fail($sformatf("case %s has another THRESHOLD or RECIP than case %s", name, case_name));
    u_sink.add({folder, "expected.hex"}, config_words[4], window);
  endfunction

  task automatic run_limits();
    logic [31:0] status;
    longint window_start;

    load_case("limit_max");
    set_phase("limits 0xFFFFFFFF and 0", case_budget() + 200_000);
    configure_case();
    reg_write(LIMIT, 5);
    reg_check(LIMIT, 4, "LIMIT written 5");
    reg_write(LIMIT, case_config[1]);
    reg_check(LIMIT, 4, "LIMIT written 0xFFFFFFFF");
    u_sink.clear();
    add_case_records("limit_max", 0);
    add_case_records("limit_0", 1);
    u_sink.ready_percent = 0;
    enable_capture();
    fork
      stream_case(BACK_TO_BACK, 0, 0, 768);
      begin
        do
          read_status(status);
        while (!status[BUSY_BIT]);
        window_start = cycle;
        reg_write(LIMIT, 0);
        reg_check(LIMIT, 1, "LIMIT written 0 in window 0");
        if (cycle - window_start > 2000)
          fail("LIMIT not written early in window 0");

        // samples 512 on take the slots that the load of window 0 frees,
        // and the last sample readies window 1
        while (u_source.busy || u_source.accepted < 768)
          @(posedge clk_sample);
        clk_drives(95_000);
        if (u_sink.received != 0)
          fail("record taken while m_axis_tready was held low");
        u_sink.ready_percent = 100;
      end
    join
    disable_and_idle();
  endtask

  // THRESHOLD written to its largest value during window 0 acts from window
  // 1, which then finds nothing.
  task automatic run_threshold();
    logic [31:0] status;
    longint window_start;

    load_case("threshold_high");
    set_phase("case threshold_high", case_budget() + 200_000);
    configure_case();
    enable_capture();
    fork
      stream_case(BACK_TO_BACK, 0, 0, 768, u_sink.window_count(0));
      begin
        do
          read_status(status);
        while (!status[BUSY_BIT]);
        window_start = cycle;
        reg_write(THRESHOLD, THRESHOLD_MASK);
        if (cycle - window_start > 2000)
          fail("THRESHOLD not written early in window 0");
      end
    join
    disable_and_idle();
  endtask

  // Window 0 of each, to keep the runs short. The record of the rounding
  // case changes when any one of five spectrum bins is one LSB off, so it
  // sees a single rounding step lost in the transforms.
  task automatic run_fullscale();
    play_case("fullscale", BACK_TO_BACK, 0, 0, 512);
    play_case("rounding");
  endtask

  // window 0 holds all three bins
  task automatic run_doppler();
    play_case("doppler", BACK_TO_BACK, 0, 0, 512);
  endtask

  // window 0 of each, to keep the runs short
  task automatic run_energy();
    play_case("energy_low", BACK_TO_BACK, 0, 0, 512);
    play_case("energy_high", BACK_TO_BACK, 0, 0, 512);
  endtask

  // Random gaps on both streams and random holds on the AXI4-Lite
  // responses, over windows 0 and 1.
  task automatic run_stalls();
    load_case("short");
    set_phase("stalls", case_budget(8) + 200_000);
    configure_case();
    u_sink.ready_percent = 10;
    u_axil.hold_percent = 50;
    enable_capture();
    stream_case(RANDOM_GAPS, 50, 0, 768);
    disable_and_idle();
    u_sink.ready_percent = 100;
    u_axil.hold_percent = 0;
  endtask

  // Samples offered while disabled are taken and dropped, so the duplicate
  // case that follows gives its single record unchanged.
  task automatic run_duplicate_disable();
    load_case("duplicate");
    set_phase("disabled stream", 100_000);
    configure_case();
    u_sink.limit(0);
    tready_high = 1;
    u_source.send(0, 1536, JUNK, 0, 1);
    clk_drives(200);
    tready_high = 0;

    set_phase("case duplicate after disabled stream", case_budget() + 100_000);
    enable_capture();
    stream_case();
    disable_and_idle();
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] read_resp;
    longint write_taken;
    longint read_taken;
    longint window_start;
    bit met;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h100, 12'h3FC, 12'h800, 12'h804, 12'h80C, 12'hC00,
                                   12'hC04, 12'hFFC};
    logic [31:0] limit_written [12] = '{0, 1, 2, 3, 4, 5, 7, 8, 32'h100, 32'h8000_0000, 32'hFFFF_FFFF,
                                        32'h0000_0004};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};

    set_phase("reset values", 50_000);
    reg_check(CTRL, 0, "CTRL reset value");
    reg_check(STATUS, 0, "STATUS after reset");
    reg_check(THRESHOLD, THRESHOLD_RESET, "THRESHOLD reset value");
    reg_check(LIMIT, LIMIT_RESET, "LIMIT reset value");
    reg_check(RECIP, RECIP_RESET, "RECIP reset value");
    reg_check(ID, ID_VALUE, "ID");

    set_phase("read and write", 50_000);
    foreach (patterns[i]) begin
      reg_write(THRESHOLD, patterns[i]);
      reg_check(THRESHOLD, patterns[i] & THRESHOLD_MASK, "THRESHOLD pattern");
      reg_write(RECIP, patterns[i]);
      reg_check(RECIP, patterns[i] & RECIP_MASK, "RECIP pattern");
    end
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_check(CTRL, 1, "CTRL all ones");
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_check(CTRL, 0, "CTRL bit 0 clear");

    set_phase("byte strobes", 50_000);
    reg_write(THRESHOLD, 32'h0123_4567);
    reg_write(THRESHOLD, 32'hFFFF_FFFF, 4'b0010);
    reg_check(THRESHOLD, 32'h0123_FF67, "THRESHOLD strobe 0010");
    reg_write(THRESHOLD, 32'hFFFF_FFFF, 4'b1000);
    reg_check(THRESHOLD, 32'h1F23_FF67, "THRESHOLD strobe 1000");
    reg_write(THRESHOLD, 32'h0000_0000, 4'b0001);
    reg_check(THRESHOLD, 32'h1F23_FF00, "THRESHOLD strobe 0001");
    reg_write(THRESHOLD, 32'h0000_0000, 4'b0000);
    reg_check(THRESHOLD, 32'h1F23_FF00, "THRESHOLD strobe 0000");
    reg_write(THRESHOLD, 32'hAAAA_5555, 4'b0101);
    reg_check(THRESHOLD, 32'h1FAA_FF55, "THRESHOLD strobe 0101");
    reg_write(RECIP, 32'h0000_1234);
    reg_write(RECIP, 32'hFFFF_FFFF, 4'b0001);
    reg_check(RECIP, 32'h0000_12FF, "RECIP strobe 0001");
    reg_write(RECIP, 32'hFFFF_FFFF, 4'b1100);
    reg_check(RECIP, 32'h0000_12FF, "RECIP strobe 1100");
    reg_write(RECIP, 32'h0000_AB00, 4'b0010);
    reg_check(RECIP, 32'h0000_ABFF, "RECIP strobe 0010");
    reg_write(CTRL, 32'h0000_0001, 4'b0000);
    reg_check(CTRL, 0, "CTRL strobe 0000");
    reg_write(CTRL, 32'h0000_0001, 4'b0001);
    reg_check(CTRL, 1, "CTRL strobe 0001");
    reg_write(CTRL, 32'h0000_0000, 4'b1110);
    reg_check(CTRL, 1, "CTRL strobe 1110");
    reg_write(CTRL, 32'h0000_0000, 4'b0001);
    reg_check(CTRL, 0, "CTRL cleared");

    set_phase("limit clamp", 50_000);
    foreach (limit_written[i]) begin
      reg_write(LIMIT, limit_written[i]);
      reg_check(LIMIT, limit_clamp(limit_written[i]), $sformatf("LIMIT written 0x%08h", limit_written[i]));
    end
    // the clamp applies to the value after the strobed bytes are merged
    reg_write(LIMIT, 3);
    reg_write(LIMIT, 32'h0000_0100, 4'b0010);
    reg_check(LIMIT, 4, "LIMIT 3 merged with byte 1 = 1");
    reg_write(LIMIT, 2);
    reg_write(LIMIT, 32'hFFFF_FF00, 4'b0001);
    reg_check(LIMIT, 1, "LIMIT 2 merged with byte 0 = 0");
    reg_write(LIMIT, 3);
    reg_write(LIMIT, 32'h0000_0000, 4'b1110);
    reg_check(LIMIT, 3, "LIMIT 3 merged with zero upper bytes");
    reg_write(LIMIT, 2);
    reg_write(LIMIT, 32'h0000_0005, 4'b0000);
    reg_check(LIMIT, 2, "LIMIT strobe 0000");
    reg_write(LIMIT, 32'h0000_0006, 4'b0001);
    reg_check(LIMIT, 4, "LIMIT byte 0 = 6");

    set_phase("read-only and unmapped", 50_000);
    reg_write(THRESHOLD, 32'h0000_0ABC);
    reg_write(LIMIT, 3);
    reg_write(RECIP, 32'h0000_0321);
    reg_write(ID, 32'h0000_0000);
    reg_check(ID, ID_VALUE, "ID after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_check(STATUS, 0, "STATUS after a write");
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 0, "unmapped read");
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_check(CTRL, 0, "CTRL after unmapped writes");
    reg_check(THRESHOLD, 32'h0000_0ABC, "THRESHOLD after unmapped writes");
    reg_check(LIMIT, 3, "LIMIT after unmapped writes");
    reg_check(RECIP, 32'h0000_0321, "RECIP after unmapped writes");
    reg_check(PREAMBLE, 0, "preamble read");
    reg_check(PREAMBLE + 12'h3FC, 0, "preamble read");

    set_phase("channel order", 50_000);
    for (int order = 1; order <= 2; order++)
      for (int gap = 0; gap <= 4; gap += 2) begin
        value = 32'h0000_1000 + order * 16 + gap;
        reg_write(THRESHOLD, value, 4'hF, OKAY, order, gap);
        reg_check(THRESHOLD, value, $sformatf("THRESHOLD written with order %0d gap %0d", order, gap));
      end

    // A read and a write taken at the same edge: the read gives the old value.
    set_phase("read and write together", 50_000);
    met = 0;
    for (int delay = 0; delay <= 3 && !met; delay++) begin
      reg_write(THRESHOLD, 32'h0000_0111);
      fork
        u_axil.write(THRESHOLD, 32'h0000_0222, 4'hF, resp, write_taken);
        begin
          csr_drives(delay);
          u_axil.read(THRESHOLD, data, read_resp, read_taken);
        end
      join
      if (resp !== OKAY || read_resp !== OKAY)
        fail("read and write together not answered OKAY");
      if (write_taken == read_taken) begin
        met = 1;
        if (data !== 32'h0000_0111)
          fail($sformatf("read taken with a write of THRESHOLD returned 0x%08h, expected the old 0x00000111",
                         data));
      end
      reg_check(THRESHOLD, 32'h0000_0222, "THRESHOLD after read and write together");
    end
    if (!met)
      fail("no read and write of one register were taken at the same edge");

    set_phase("response back-pressure", 50_000);
    u_axil.hold_percent = 60;
    for (int i = 0; i < 8; i++) begin
      value = 32'h0000_0100 * i + 7;
      reg_write(THRESHOLD, value);
      reg_check(THRESHOLD, value, "THRESHOLD with bready and rready held");
    end
    u_axil.hold_percent = 0;

    // PREAMBLE ACCESS
    // The records of window 0 check every preamble write before them. The
    // writes refused while BUSY come in the forward transform, before the
    // first hypothesis reads the preamble.
    load_case("short");
    set_phase("preamble load", 50_000);
    configure_case();
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_check(CTRL, 0, "CTRL after unmapped writes");
    reg_check(THRESHOLD, case_config[0] & THRESHOLD_MASK, "THRESHOLD after unmapped writes");

    // strobed bytes only
    for (int j = 10; j < 14; j++) begin
      reg_write(PREAMBLE + 12'(4 * j), ~case_preamble[j]);
      reg_write(PREAMBLE + 12'(4 * j), case_preamble[j], 4'b0101);
      reg_write(PREAMBLE + 12'(4 * j), case_preamble[j], 4'b1010);
      reg_write(PREAMBLE + 12'(4 * j), ~case_preamble[j], 4'b0000);
    end

    set_phase("preamble writes refused", case_budget() + 100_000);
    enable_capture();
    foreach (unmapped[i])
      reg_check(unmapped[i], 0, "unmapped read while enabled");
    for (int j = 20; j < 24; j++)
      reg_write(PREAMBLE + 12'(4 * j), ~case_preamble[j], 4'hF, SLVERR);
    u_sink.restart();
    u_sink.limit(u_sink.window_count(0));
    u_source.send(0, 512, BACK_TO_BACK);
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (status[BUSY_BIT])
        break;
    end
    if (!status[BUSY_BIT])
      fail("BUSY not seen after the first window was sent");
    window_start = cycle;
    set_enable(0);
    read_status(status);
    if (!status[BUSY_BIT])
      fail("BUSY low just after ENABLE was cleared in a window");
    for (int j = 24; j < 28; j++)
      reg_write(PREAMBLE + 12'(4 * j), ~case_preamble[j], 4'hF, SLVERR);
    read_status(status);
    if (!status[BUSY_BIT])
      fail("BUSY fell during the refused preamble writes, so they did not test BUSY");
    if (cycle - window_start > 1000)
      fail("refused preamble writes took too long to come before the first hypothesis");
    until_received(u_sink.expected_count);
    wait_idle(1);
    clk_drives(1000);
    if (u_sink.received != u_sink.expected_count)
      fail($sformatf("%0d records after ENABLE was cleared in window 0, expected %0d", u_sink.received,
                     u_sink.expected_count));
    reg_write(PREAMBLE + 12'(4 * 20), case_preamble[20]);
  endtask

  // PREAMBLE WRITES AROUND RST_N EDGES
  localparam int SWEEP_FIRST = -6;
  localparam int SWEEP_LAST = 8;
  localparam int SWEEP_SPAN = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int SWEEP_HOLD = 24;      // csr_clk cycles of reset on the far side of the edge

  typedef logic [1:0] sweep_t [2][2][SWEEP_SPAN];   // [late][rising][offset]

  // CORE_RESET follows rst_n through two csr_clk flops and a write sees it at
  // the edge that accepts it, so the third edge after the fall is the first
  // to answer SLVERR and the second after the rise the last.
  localparam int SLVERR_FALL_FIRST = 3;
  localparam int SLVERR_RISE_LAST = 2;

  int accept_latency = 1;              // csr_clk edges from offering a write to its acceptance

  // One preamble write taken `offset` csr_clk edges after an edge of rst_n,
  // where edge 1 is the csr_clk edge that follows it. The rst_n edge comes
  // 5/8 of a clk period after a csr_clk edge, or with `late` set 1 1/2 clk
  // periods after it, on either side of the clk edge between two csr_clk
  // edges. Returns the response and the edge that took the write. In test
  // mode the stream ports are judged only while rst_n is low, since the
  // specification gives their release timing through the synchronizers.
  task automatic sweep_trial(input bit late, input bit rising, input int offset, input int word,
                             input logic [31:0] data, output logic [1:0] resp, output longint taken);
    longint edge_cycle;
    longint accepted;
    logic [31:0] status;

    edge_cycle = csr_cycle + longint'(SWEEP_HOLD + 12);
    fork
      begin
        until_csr_drive(rising ? edge_cycle - SWEEP_HOLD : edge_cycle);
        if (late)
          @(posedge clk_drive);
        rst_n = 0;
        stream_quiet = 1;
        until_csr_drive(rising ? edge_cycle : edge_cycle + SWEEP_HOLD);
        if (late)
          @(posedge clk_drive);
        rst_n = 1;
        if (test_mode) begin
          stream_quiet = 0;
        end else begin
          @(posedge clk);
          @(posedge clk);
          @(posedge clk_drive);
          stream_quiet = 0;
        end
      end
      begin
        until_csr_sample(edge_cycle + longint'(offset - accept_latency) - 1);
        u_axil.write(PREAMBLE + 12'(4 * word), data, 4'hF, resp, accepted);
      end
    join
    taken = accepted - edge_cycle;

    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (!status[CORE_RESET_BIT])
        break;
    end
    if (status[CORE_RESET_BIT])
      fail("CORE_RESET still set long after rst_n rose");
  endtask

  function automatic string response_name(input logic [1:0] resp);
    return resp == OKAY ? "OKAY" : resp == SLVERR ? "SLVERR" : $sformatf("%b", resp);
  endfunction

  // Sweeps both rst_n edges at both phases. Each write goes to its own
  // word, from first_word on, and writes junk or the case's coefficients.
  task automatic sweep(input int first_word, input bit junk, output sweep_t responses);
    logic [1:0] resp;
    longint taken;
    longint offered;
    string line;
    int word;

    // latency of an idle write, so that each write is offered that much early
    @(posedge csr_sample);
    offered = csr_cycle + 1;
    u_axil.write(PREAMBLE + 12'(4 * first_word), case_preamble[first_word], 4'hF, resp, taken);
    accept_latency = int'(taken - offered);
    if (resp !== OKAY)
      fail("idle preamble write not answered OKAY");

    word = first_word;
    for (int late = 0; late < 2; late++)
      for (int rising = 0; rising < 2; rising++) begin
        line = "";
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
          sweep_trial(late != 0, rising != 0, offset, word, junk ? ~case_preamble[word] : case_preamble[word], resp,
                      taken);
          responses[late][rising][offset - SWEEP_FIRST] = resp;
          if (taken != offset)
            fail($sformatf("preamble write offered for edge %0d after rst_n %s taken at edge %0d", offset,
                           rising ? "rise" : "fall", taken));
          line = {line, $sformatf(" %0d %s", offset, response_name(resp))};
          word++;
        end
        $display("preamble writes by edge after rst_n %s%s:%s", rising ? "rise" : "fall", late ? " (late)" : "",
                 line);
      end

    // OKAY before the fall and after the rise, SLVERR deep in the reset,
    // and one change of response across each edge
    for (int late = 0; late < 2; late++)
      for (int rising = 0; rising < 2; rising++) begin
        int changes = 0;
        logic [1:0] far_before = rising != 0 ? SLVERR : OKAY;
        logic [1:0] far_after = rising != 0 ? OKAY : SLVERR;

        if (responses[late][rising][0] !== far_before || responses[late][rising][SWEEP_SPAN - 1] !== far_after)
          fail($sformatf("preamble writes far from the rst_n %s not answered %s then %s", rising ? "rise" : "fall",
                         response_name(far_before), response_name(far_after)));
        for (int i = 0; i < SWEEP_SPAN; i++) begin
          if (responses[late][rising][i] !== OKAY && responses[late][rising][i] !== SLVERR)
            fail("preamble write answered neither OKAY nor SLVERR");
          if (i > 0 && responses[late][rising][i] !== responses[late][rising][i - 1])
            changes++;
        end
        if (changes > 1)
          fail($sformatf("preamble write responses change %0d times across the rst_n %s", changes,
                         rising ? "rise" : "fall"));
      end
  endtask

  // Widest SLVERR window over both phases: the first edge after the fall and
  // the last edge after the rise that answer SLVERR.
  function automatic void sweep_window(input sweep_t responses, output int fall_first, output int rise_last);
    fall_first = SWEEP_LAST + 1;
    rise_last = SWEEP_FIRST - 1;
    for (int late = 0; late < 2; late++)
      for (int i = 0; i < SWEEP_SPAN; i++) begin
        if (responses[late][0][i] == SLVERR && SWEEP_FIRST + i < fall_first)
          fall_first = SWEEP_FIRST + i;
        if (responses[late][1][i] == SLVERR && SWEEP_FIRST + i > rise_last)
          rise_last = SWEEP_FIRST + i;
      end
  endfunction

  // Rewrites the words of a sweep whose response differs from `keep` with
  // the case's coefficients.
  task automatic sweep_repair(input int first_word, input sweep_t responses, input logic [1:0] keep);
    int word = first_word;

    for (int late = 0; late < 2; late++)
      for (int rising = 0; rising < 2; rising++)
        for (int i = 0; i < SWEEP_SPAN; i++) begin
          if (responses[late][rising][i] !== keep)
            reg_write(PREAMBLE + 12'(4 * word), case_preamble[word]);
          word++;
        end
  endtask

  // With test_mode at 1, CORE_RESET follows the rst_n pin itself, so of the
  // writes at the last csr_clk edge before an rst_n edge and at the first
  // edge after it, the one that sees rst_n low is refused. Refused writes
  // carry junk, and the records of window 0 show that none of it landed.
  task automatic test_mode_writes(input int first_word);
    logic [1:0] resp;
    logic [1:0] expected;
    longint taken;
    int word = first_word;

    test_mode = 1;
    for (int late = 0; late < 2; late++)
      for (int rising = 0; rising < 2; rising++)
        for (int offset = 0; offset <= 1; offset++) begin
          expected = (offset == 1) != (rising != 0) ? SLVERR : OKAY;
          sweep_trial(late != 0, rising != 0, offset, word,
                      expected == SLVERR ? ~case_preamble[word] : case_preamble[word], resp, taken);
          if (taken != offset)
            fail($sformatf("test mode: preamble write offered for edge %0d after rst_n %s taken at edge %0d", offset,
                           rising ? "rise" : "fall", taken));
          if (resp !== expected)
            fail($sformatf("test mode: preamble write at edge %0d after rst_n %s, phase %0d, answered %s, expected %s",
                           offset, rising ? "rise" : "fall", late, response_name(resp), response_name(expected)));
          word++;
        end
    test_mode = 0;
  endtask

  task automatic run_reset_core();
    sweep_t junk_responses;
    sweep_t good_responses;
    int fall_first;
    int rise_last;

    load_case("short");
    set_phase("core reset configuration", 50_000);
    configure_case();

    // preamble writes around each rst_n edge: first junk, which must not land
    // where refused, then good data over junk, which must land where taken
    set_phase("preamble writes around rst_n edges", 400_000);
    sweep(0, 1, junk_responses);
    sweep_repair(0, junk_responses, SLVERR);
    for (int j = 100; j < 100 + 4 * SWEEP_SPAN; j++)
      reg_write(PREAMBLE + 12'(4 * j), ~case_preamble[j]);
    sweep(100, 0, good_responses);
    sweep_repair(100, good_responses, OKAY);
    if (good_responses != junk_responses)
      fail("preamble write responses differ between two sweeps with the same timing");
    sweep_window(junk_responses, fall_first, rise_last);
    $display("FIGURE slverr_fall_first_edge %0d", fall_first);
    $display("FIGURE slverr_rise_last_edge %0d", rise_last);
    if (fall_first != SLVERR_FALL_FIRST || rise_last != SLVERR_RISE_LAST)
      fail($sformatf("SLVERR from edge %0d after the rst_n fall through edge %0d after the rise, expected %0d and %0d",
                     fall_first, rise_last, SLVERR_FALL_FIRST, SLVERR_RISE_LAST));

    set_phase("preamble writes around rst_n edges in test mode", 20_000);
    test_mode_writes(200);

    // reset while samples flow in
    set_phase("core reset while streaming", 100_000);
    enable_capture();
    u_sink.restart();
    fork
      u_source.send(0, case_samples, BACK_TO_BACK);
    join_none
    until_accepted(600);
    core_reset_in_traffic(40, 1, 1, 512);

    // reset with records waiting in the report path
    set_phase("core reset with records waiting", 200_000);
    u_sink.ready_percent = 0;
    while (!m_axis_tvalid)
      @(posedge clk_sample);
    clk_drives(2000);
    core_reset_in_traffic(40, 1, 0, 512);
    u_sink.ready_percent = 100;

    // window 0 after the reset, the first sample in its first cycle; its
    // records also check the preamble words of the sweeps
    set_phase("window 0 after core resets", case_budget() + 100_000);
    u_sink.limit(u_sink.window_count(0));
    collect_records();
    disable_and_idle();
  endtask

  task automatic run_reset_csr();
    longint released;
    logic [31:0] data;
    logic [1:0] resp;
    longint read_taken;
    longint write_taken;

    load_case("short");
    set_phase("csr reset configuration", 50_000);
    configure_case();
    enable_capture();

    // csr reset while the engine works on window 0
    set_phase("csr reset in window 0", case_budget() + 100_000);
    u_sink.restart();
    u_sink.limit(u_sink.window_count(0));
    fork
      u_source.send(0, case_samples, BACK_TO_BACK);
    join_none
    until_received(1);
    released = csr_cycle;

    // a write and a read whose responses are held cut short: no response
    // may come after the reset
    u_axil.hold_percent = 100;
    fork
      u_axil.write(THRESHOLD, 32'h0000_0055, 4'hF, resp, write_taken);
      u_axil.read(ID, data, resp, read_taken);
    join_none
    do
      @(posedge csr_sample);
    while (!(s_axil_bvalid && s_axil_rvalid) && csr_cycle < released + 50);
    if (!(s_axil_bvalid && s_axil_rvalid))
      fail("write and read responses not offered before the csr reset");

    @(posedge csr_drive);
    csr_rst_n = 0;
    u_axil.expect_quiet = 1;
    u_axil.abandon = 1;
    u_axil.clear_counts();
    clk_drives(16);
    tready_high = 1;
    csr_drives(30);
    u_axil.abandon = 0;
    u_axil.hold_percent = 0;

    // access in the first cycle after the reset ends
    @(posedge csr_drive);
    csr_rst_n = 1;
    released = csr_cycle;
    @(posedge csr_sample);
    @(posedge csr_sample);
    fork
      begin
        @(posedge csr_drive);
        u_axil.expect_quiet = 0;
      end
      u_axil.read(THRESHOLD, data, resp, read_taken);
      u_axil.write(RECIP, 32'h0000_1357, 4'hF, resp, write_taken);
    join
    if (data !== THRESHOLD_RESET)
      fail($sformatf("THRESHOLD read 0x%08h in the first cycle after csr reset, expected 0x%08h", data,
                     THRESHOLD_RESET));
    $display("access offered in the first cycle after csr reset: read taken at edge %0d, write at edge %0d after release",
             read_taken - released, write_taken - released);
    reg_check(CTRL, 0, "CTRL after csr reset");
    reg_check(LIMIT, LIMIT_RESET, "LIMIT after csr reset");
    reg_check(RECIP, 32'h0000_1357, "RECIP written in the first cycle after csr reset");

    // the engine finishes window 0 and starts no other
    until_received(u_sink.expected_count);
    wait_idle(1);
    while (u_source.busy)
      @(posedge clk_drive);
    clk_drives(2000);
    tready_high = 0;
    if (u_sink.received != u_sink.expected_count)
      fail($sformatf("%0d records after csr reset in window 0, expected %0d", u_sink.received,
                     u_sink.expected_count));

    // the preamble is kept over csr reset, so only the registers are written
    set_phase("window 0 after csr reset", case_budget() + 100_000);
    reg_write(THRESHOLD, case_config[0]);
    reg_write(LIMIT, case_config[1]);
    reg_write(RECIP, case_config[2]);
    enable_capture();
    stream_case(BACK_TO_BACK, 0, 0, 512);
    disable_and_idle();
  endtask

  // ENABLE SET AGAIN IN A WINDOW
  // ENABLE is cleared and set again while window 0 of short is processed.
  // The capture must hold the stream until that window has completed and
  // the capture is cleared, and then take the held sample as sample 0 of
  // window 0. The stream after the gap is samples 256 to 767 of short, so
  // its window 0 holds what window 1 of the case holds, and its records are
  // those of window 1 under window number 0. A sample taken before BUSY
  // was last seen at 1, or one from before the gap, shows in these checks.
  task automatic run_reenable();
    logic [31:0] status;
    longint window_seen = -1;     // a clk cycle at which window 0 was surely still in process
    longint offered_at;
    int polls = 0;

    load_case("short");
    set_phase("window 0 of short", 50_000);
    configure_case();
    u_sink.clear();
    u_sink.add({"tests/cases/short/expected.hex"}, case_records, 0);
    u_sink.add_renumbered({"tests/cases/short/expected.hex"}, case_records, 1, 0);
    u_sink.restart();
    enable_capture();
    u_source.send(0, 512, BACK_TO_BACK);
    do begin
      read_status(status);
      polls++;
    end while (!status[BUSY_BIT] && polls < 100);
    if (!status[BUSY_BIT])
      fail("BUSY not seen after window 0 was sent");

    set_phase("ENABLE set again in window 0", case_budget() + 200_000);
    set_enable(0);
    set_enable(1);
    read_status(status);
    if (!status[BUSY_BIT])
      fail("window 0 had ended before ENABLE was set again, so the case is not played");

    // A STATUS read shows the state of at most two csr_clk cycles before
    // its data, so each BUSY of 1 places window 0 in process no earlier
    // than four clk cycles before the read was offered.
    fork
      u_source.send(256, 512, BACK_TO_BACK);
      begin
        polls = 0;
        do begin
          offered_at = cycle;
          read_status(status);
          if (status[BUSY_BIT])
            window_seen = offered_at - 4;
          polls++;
          csr_drives(8);
        end while (status[BUSY_BIT] && polls < 20_000);
        if (status[BUSY_BIT])
          fail("window 0 did not end after ENABLE was set again");
      end
      collect_records();
    join
    $display("%0t window 0 last seen in process at clk cycle %0d, first sample after the gap taken at cycle %0d",
             $realtime, window_seen, u_source.first_taken);
    if (u_source.first_taken <= window_seen)
      fail($sformatf("sample taken at clk cycle %0d, while window 0 was still in process at cycle %0d",
                     u_source.first_taken, window_seen));
    disable_and_idle();
  endtask

  // ADDRESSES NOT WORD ALIGNED
  // Such an address is unmapped in the register and PREAMBLE ranges alike:
  // reads give 0 with OKAY, writes are ignored with OKAY, and PREAMBLE
  // writes are answered OKAY even while ENABLE, BUSY or CORE_RESET is 1.
  // Every write carries the inverse of the stored value, and the records of
  // window 0 show whether any PREAMBLE write landed.
  localparam logic [11:0] ALIGNED_REGISTERS [6] = '{CTRL, STATUS, THRESHOLD, LIMIT, RECIP, ID};

  task automatic unaligned_preamble_writes(input int offset, input int first, input int last, input string when);
    logic [1:0] resp;
    longint accepted;

    for (int j = first; j <= last; j++) begin
      u_axil.write(PREAMBLE + 12'(4 * j + offset), ~case_preamble[j], 4'hF, resp, accepted);
      if (resp !== OKAY)
        fail($sformatf("PREAMBLE write to 0x%03h %s answered %s, expected OKAY", PREAMBLE + 12'(4 * j + offset),
                       when, response_name(resp)));
    end
  endtask

  task automatic run_unaligned();
    logic [31:0] status;
    int polls = 0;

    load_case("short");
    set_phase("unaligned register addresses", 50_000);
    configure_case();
    foreach (ALIGNED_REGISTERS[i])
      for (int offset = 1; offset < 4; offset++) begin
        reg_check(ALIGNED_REGISTERS[i] + 12'(offset), 0, "unaligned read");
        reg_write(ALIGNED_REGISTERS[i] + 12'(offset), 32'hFFFF_FFFF);
      end
    reg_check(CTRL, 0, "CTRL after unaligned writes");
    reg_check(THRESHOLD, case_config[0] & THRESHOLD_MASK, "THRESHOLD after unaligned writes");
    reg_check(LIMIT, limit_clamp(case_config[1]), "LIMIT after unaligned writes");
    reg_check(RECIP, case_config[2] & RECIP_MASK, "RECIP after unaligned writes");
    reg_check(ID, ID_VALUE, "ID after unaligned writes");

    set_phase("unaligned PREAMBLE addresses while idle", 100_000);
    for (int offset = 1; offset < 4; offset++) begin
      unaligned_preamble_writes(offset, 0, 255, "while idle");
      reg_check(PREAMBLE + 12'(4 * 37 + offset), 0, "unaligned PREAMBLE read");
    end

    set_phase("unaligned PREAMBLE addresses in core reset", 100_000);
    @(posedge clk_drive);
    rst_n = 0;
    stream_quiet = 1;
    u_sink.checking = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[CORE_RESET_BIT] && polls < 20);
    if (!status[CORE_RESET_BIT])
      fail("CORE_RESET not seen with rst_n low");
    reg_write(PREAMBLE + 12'(4 * 64), ~case_preamble[64], 4'hF, SLVERR);
    unaligned_preamble_writes(1, 0, 255, "in core reset");
    read_status(status);
    if (!status[CORE_RESET_BIT])
      fail("CORE_RESET fell during the writes in core reset");
    @(posedge clk_drive);
    rst_n = 1;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk_drive);
    stream_quiet = 0;
    u_sink.checking = 1;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[CORE_RESET_BIT] && polls < 20);

    set_phase("unaligned PREAMBLE addresses while enabled and busy", case_budget() + 100_000);
    enable_capture();
    reg_write(PREAMBLE + 12'(4 * 65), ~case_preamble[65], 4'hF, SLVERR);
    unaligned_preamble_writes(2, 0, 127, "while enabled");
    fork
      stream_case(BACK_TO_BACK, 0, 0, 512);
      begin
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (!status[BUSY_BIT] && polls < 1000);
        unaligned_preamble_writes(3, 0, 127, "while enabled and busy");
        set_enable(0);
        unaligned_preamble_writes(3, 128, 255, "while busy");
        read_status(status);
        if (!status[BUSY_BIT])
          fail("BUSY fell during the unaligned PREAMBLE writes, so they did not test BUSY");
      end
    join
    disable_and_idle();
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    $display("run %s seed %0d", test, seed);

    reset_both();
    case (test)
      "workload": run_workload();
      "realrate": run_realrate();
      "limits": run_limits();
      "threshold": run_threshold();
      "regs": run_regs();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_csr": run_reset_csr();
      "fullscale": run_fullscale();
      "doppler": run_doppler();
      "energy": run_energy();
      "duplicate_disable": run_duplicate_disable();
      "reenable": run_reenable();
      "unaligned": run_unaligned();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
endmodule
