diff -ru a/tb/rapd_tb.sv b/tb/rapd_tb.sv
--- a/tb/rapd_tb.sv	2026-12-22 01:56:45.864670553 +0000
+++ b/tb/rapd_tb.sv	2026-12-22 01:56:50.224278892 +0000
@@ -26,6 +26,7 @@
   localparam int BUSY_BIT = 0;
   localparam int CORE_RESET_BIT = 1;
   localparam int CAPTURE_ACTIVE_BIT = 2;
+  localparam int STREAM_HELD_BIT = 3;
 
   localparam int MAX_ERRORS = 20;
   localparam longint WINDOW_BUDGET = 200_000;   // clk cycles a window may take before the watchdog fires
@@ -255,11 +256,12 @@
   // and no response waiting. The engine is idle from the time BUSY reads 0
   // after ENABLE was cleared until ENABLE is set again, and the report path
   // is idle in that time whenever no record is offered. The capture is idle
-  // while ENABLE is 1, no sample is offered and the engine has finished its
-  // last window. It is not judged while ENABLE is 0, because its clock then
-  // runs.
+  // while ENABLE is 1, no sample is offered, no clear of STREAM_HELD is in
+  // progress and the engine has finished its last window. It is not judged
+  // while ENABLE is 0, because its clock then runs.
   bit engine_parked = 0;
   bit capture_parked = 0;
+  bit held_clearing = 0;        // a STATUS write that clears STREAM_HELD is in progress
   bit enable_written = 0;       // the last CTRL write set ENABLE, and no csr reset came since
 
   always @(negedge csr_rst_n)
@@ -276,9 +278,27 @@
       capture_parked = 0;
     count_idle(CLOCK_ENGINE, engine_parked && rst_n === 1);
     count_idle(CLOCK_REPORT, engine_parked && rst_n === 1 && m_axis_tvalid === 0);
-    count_idle(CLOCK_CAPTURE, capture_parked && s_axis_tvalid === 0 && !u_source.busy);
+    count_idle(CLOCK_CAPTURE, capture_parked && s_axis_tvalid === 0 && !u_source.busy && !held_clearing);
   end
 
+  // STREAM STALLS
+  longint stall_count = 0;      // clk cycles with a sample offered and not taken, outside core reset
+  longint last_stall = -1;      // clk edge that ended the last of them
+
+  always @(posedge clk_sample)
+    if (rst_n === 1 && s_axis_tvalid === 1 && s_axis_tready === 0) begin
+      stall_count++;
+      last_stall = cycle + 1;
+    end
+
+  // Each clk edge from the start of a run's log, with whether it held a sample.
+  bit     stall_logging = 0;
+  bit     stall_log [longint];
+
+  always @(posedge clk_sample)
+    if (stall_logging)
+      stall_log[cycle + 1] = rst_n === 1 && s_axis_tvalid === 1 && s_axis_tready === 0;
+
   always @(posedge csr_sample)
     count_idle(CLOCK_CSR, csr_rst_n === 1
                && {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bvalid, s_axil_rvalid} === 5'b00000
@@ -1520,6 +1540,545 @@
     disable_and_idle();
   endtask
 
+  // STREAM HELD
+  // STATUS[3] reads 1 once the capture has held an offered sample while
+  // enabled, until a STATUS write with WSTRB[0] and WDATA[3] at 1 clears it.
+  task automatic check_held(input bit expected, input string what);
+    logic [31:0] status;
+
+    read_status(status);
+    if (status[STREAM_HELD_BIT] !== expected)
+      fail($sformatf("%s: STATUS 0x%08h, expected STREAM_HELD %0d", what, status, expected));
+  endtask
+
+  // The capture's clock runs for a clear, so the idle check leaves out the
+  // cycles of the write and the two that follow it.
+  task automatic write_status(input logic [31:0] data, input logic [3:0] strobe = 4'h1);
+    held_clearing = 1;
+    reg_write(STATUS, data, strobe);
+    csr_samples(2);
+    held_clearing = 0;
+  endtask
+
+  // A clearing write with a STATUS read offered `delay` csr_clk cycles after
+  // it. Gives the read data and the read's edge less the write's edge.
+  task automatic clear_and_read(input int delay, output logic [31:0] status, output longint offset);
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
+    longint write_taken;
+    longint read_taken;
+
+    held_clearing = 1;
+    fork
+      u_axil.write(STATUS, 32'h0000_0008, 4'h1, write_resp, write_taken);
+      begin
+        csr_drives(delay);
+        u_axil.read(STATUS, status, read_resp, read_taken);
+      end
+    join
+    csr_samples(2);
+    held_clearing = 0;
+    if (write_resp !== OKAY || read_resp !== OKAY)
+      fail($sformatf("STATUS clear answered %s and its read %s", response_name(write_resp), response_name(read_resp)));
+    offset = read_taken - write_taken;
+    if (offset != delay)
+      fail($sformatf("STATUS read offered %0d cycles after the clear taken %0d edges after it", delay, offset));
+  endtask
+
+  // Sets ENABLE while random samples are offered back to back. Gives the
+  // cycles in which the port held a sample, and the clk edge of the last of
+  // them counted from the csr_clk edge that accepted the CTRL write.
+  task automatic enable_in_stream(output longint stalls, output longint held_edge);
+    logic [1:0] resp;
+    longint accepted;
+    longint stalls_before;
+
+    fork
+      u_source.send(0, 1000, JUNK);
+    join_none
+    clk_drives(8);
+    stalls_before = stall_count;
+    capture_parked = 0;
+    enable_written = 1;
+    engine_parked = 0;
+    u_axil.write(CTRL, 32'h0000_0001, 4'hF, resp, accepted);
+    if (resp !== OKAY)
+      fail($sformatf("CTRL write answered %s", response_name(resp)));
+    clk_drives(8);
+    u_source.stop = 1;
+    while (u_source.busy)
+      @(posedge clk_drive);
+    stalls = stall_count - stalls_before;
+    held_edge = last_stall - (2 * accepted - 1);
+  endtask
+
+  // The report path is held while samples come at the channel rate. The four
+  // records of window 0 fill it, window 1 runs one search with LIMIT at 1
+  // and waits with its record, and sample 1024 then finds no free slot,
+  // where a served report path would have let window 2 free it. The bit stays
+  // set after the report path is served and the capture takes samples again.
+  task automatic run_held_report();
+    logic [31:0] status;
+    int taken;
+
+    load_case("workload");
+    set_phase("report path held at the channel rate", 300_000);
+    configure_case();
+    u_sink.clear();
+    add_case_records("workload", 0);
+    add_case_records("limit_0", 1);
+    add_case_records("workload", 2);
+    u_sink.restart();
+    u_sink.limit(6);
+    u_sink.ready_percent = 0;
+    enable_capture();
+    write_status(32'h0000_0008);
+    check_held(0, "after ENABLE with no sample offered");
+    fork
+      begin
+        u_source.send(0, 512, BACK_TO_BACK, 0, 1);
+        clk_drives(319);
+        u_source.send(512, 1024, INTERVAL, 320);
+      end
+      begin
+        do
+          read_status(status);
+        while (!status[BUSY_BIT]);
+        reg_write(LIMIT, 1);
+        do begin
+          csr_drives(1000);
+          read_status(status);
+        end while (!status[STREAM_HELD_BIT] && u_source.accepted <= 512);
+        taken = 512 + u_source.accepted;
+        $display("%0t STREAM_HELD seen with %0d samples and %0d records taken", $realtime, taken,
+                 u_sink.received);
+        if (!status[STREAM_HELD_BIT])
+          fail("STREAM_HELD not set while the report path held the engine");
+        if (taken != 1024)
+          fail($sformatf("STREAM_HELD set with %0d samples taken, expected the hold at sample 1024", taken));
+        if (u_sink.received != 0 || m_axis_tvalid !== 1)
+          fail("the report path was not holding a record when STREAM_HELD set");
+
+        u_sink.ready_percent = 100;
+        while (512 + u_source.accepted < taken + 2)
+          @(posedge clk_sample);
+        check_held(1, "after the report path was served and the capture took samples again");
+        u_source.stop = 1;
+        set_enable(0);
+      end
+    join
+    collect_records();
+    wait_idle(1);
+    check_held(1, "after ENABLE was cleared and the capture was cleared");
+    write_status(32'h0000_0008);
+    check_held(0, "after a clear");
+    engine_parked = 1;
+  endtask
+
+  // At the rise of the ENABLE copy the capture's ready state is 0 for one
+  // cycle, so a sample offered then is held and sets the bit. Software clears
+  // it once after setting ENABLE. Window 0 at the channel rate, with the
+  // report path ready, then leaves it at 0.
+  task automatic run_held_realrate();
+    longint stalls;
+    longint held_edge;
+    bit sending;
+
+    load_case("realrate");
+    set_phase("sample offered at the rise of ENABLE", 50_000);
+    configure_case();
+    enable_in_stream(stalls, held_edge);
+    $display("%0t ENABLE set in a stream: %0d cycle(s) held, the last at clk edge %0d after the CTRL write", $realtime,
+             stalls, held_edge);
+    if (stalls != 1 || held_edge != 3)
+      fail($sformatf("%0d cycle(s) held at the rise of ENABLE, the last at clk edge %0d, expected one at edge 3",
+                     stalls, held_edge));
+    check_held(1, "after a sample was held at the rise of ENABLE");
+    disable_and_idle();
+    check_held(1, "after ENABLE was cleared");
+    write_status(32'h0000_0008);
+    check_held(0, "after a clear with ENABLE at 0");
+
+    set_phase("case realrate", case_budget(320) + 100_000);
+    enable_capture();
+    write_status(32'h0000_0008);
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    sending = 1;
+    fork
+      begin
+        u_source.send(0, 512, BACK_TO_BACK, 0, 1);
+        clk_drives(319);
+        u_source.send(512, 240, INTERVAL, 320, 1);
+        sending = 0;
+      end
+      while (sending) begin
+        check_held(0, "at the channel rate");
+        csr_drives(2000);
+      end
+    join
+    collect_records();
+    check_held(0, "after window 0 at the channel rate");
+    disable_and_idle();
+    check_held(0, "after ENABLE was cleared");
+  endtask
+
+  // The bit is cleared with the engine idle and the capture's clock stopped,
+  // then with the engine busy, each time with no sample offered. A read taken
+  // at the edge of the clearing write returns the bit as it was, and a read
+  // taken at the next edge returns it cleared. Writes with WDATA[3] or
+  // WSTRB[0] at 0, and writes of bit 3 to other addresses, leave it set.
+  task automatic run_held_clear();
+    logic [31:0] status;
+    longint stalls;
+    longint held_edge;
+    longint offset;
+
+    load_case("short");
+    set_phase("clear with the engine idle", 50_000);
+    configure_case();
+    enable_in_stream(stalls, held_edge);
+    clk_drives(16);
+    capture_parked = 1;
+    check_held(1, "after a sample was held at the rise of ENABLE");
+    write_status(32'hFFFF_FFF7, 4'hF);
+    check_held(1, "after a STATUS write with WDATA[3] at 0");
+    write_status(32'h0000_0008, 4'hE);
+    check_held(1, "after a STATUS write with WSTRB[0] at 0");
+    reg_write(CTRL, 32'h0000_0009);
+    reg_write(ID, 32'h0000_0008);
+    reg_write(STATUS + 12'h1, 32'h0000_0008);
+    capture_parked = 1;
+    check_held(1, "after writes of bit 3 to CTRL, ID and STATUS + 1");
+    clear_and_read(1, status, offset);
+    if (status[STREAM_HELD_BIT] !== 0 || status[BUSY_BIT] !== 0)
+      fail($sformatf("STATUS 0x%08h at the edge after a clear with the engine idle, expected BUSY and STREAM_HELD 0",
+                     status));
+    check_held(0, "after a clear with the engine idle");
+    capture_parked = 0;
+    disable_and_idle();
+
+    set_phase("clear with the engine busy", case_budget() + 100_000);
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    u_source.send(0, 600, BACK_TO_BACK);
+    read_status(status);
+    if (status[STREAM_HELD_BIT] !== 1 || status[BUSY_BIT] !== 1)
+      fail($sformatf("STATUS 0x%08h after the stream was held at sample 512, expected BUSY and STREAM_HELD 1",
+                     status));
+    clear_and_read(0, status, offset);
+    if (status[STREAM_HELD_BIT] !== 1)
+      fail("a read taken at the edge of the clear did not return STREAM_HELD as before the write");
+    read_status(status);
+    if (status[STREAM_HELD_BIT] !== 0 || status[BUSY_BIT] !== 1)
+      fail($sformatf("STATUS 0x%08h after a clear with the engine busy, expected BUSY 1 and STREAM_HELD 0", status));
+    collect_records();
+    check_held(0, "after window 0");
+    disable_and_idle();
+  endtask
+
+  // A clear in the cycles in which the capture holds a sample: sample 768
+  // waits for window 1, which waits for window 0. The read taken at the edge
+  // after the clearing write must return the bit set.
+  task automatic run_held_set_wins();
+    logic [31:0] status;
+    longint offset;
+    longint stalls_before;
+    longint cycle_before;
+
+    load_case("short");
+    set_phase("set and clear in one cycle", case_budget() + 100_000);
+    configure_case();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    fork
+      u_source.send(0, 800, BACK_TO_BACK);
+    join_none
+    until_accepted(768);
+    clk_drives(16);
+    stalls_before = stall_count;
+    cycle_before = cycle;
+    clear_and_read(1, status, offset);
+    @(posedge clk_drive);
+    if (stall_count - stalls_before != cycle - cycle_before)
+      fail($sformatf("sample held in %0d of the %0d cycles around the clear", stall_count - stalls_before,
+                     cycle - cycle_before));
+    if (status[STREAM_HELD_BIT] !== 1)
+      fail($sformatf("STATUS 0x%08h at the edge after a clear that met a set, expected STREAM_HELD 1", status));
+    check_held(1, "after a clear that met a set");
+    set_enable(0);
+    collect_records();
+    wait_idle(1);
+    check_held(1, "after the capture was cleared");
+    write_status(32'h0000_0008);
+    check_held(0, "after a clear with no sample offered");
+    engine_parked = 1;
+  endtask
+
+  // ENABLE set again while window 0 is processed holds the stream until that
+  // window completes, whatever the rate, so the bit sets with the report
+  // path ready and samples at the channel rate.
+  task automatic run_held_reenable();
+    logic [31:0] status;
+    int polls = 0;
+
+    load_case("short");
+    set_phase("ENABLE set again in window 0", case_budget() + 100_000);
+    configure_case();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    u_source.send(0, 512, BACK_TO_BACK, 0, 1);
+    do begin
+      read_status(status);
+      polls++;
+    end while (!status[BUSY_BIT] && polls < 100);
+    check_held(0, "after window 0 was sent without a hold");
+    set_enable(0);
+    set_enable(1);
+    check_held(0, "after ENABLE was set again with no sample offered");
+    fork
+      u_source.send(256, 4, INTERVAL, 320);
+      begin
+        while (u_source.stall_cycles == 0)
+          @(posedge clk_sample);
+        read_status(status);
+        if (status[STREAM_HELD_BIT] !== 1 || status[BUSY_BIT] !== 1)
+          fail($sformatf("STATUS 0x%08h with a sample held after ENABLE was set again, expected BUSY and STREAM_HELD 1",
+                         status));
+        collect_records();
+      end
+    join
+    $display("%0t first sample after ENABLE was set again held for %0d cycles", $realtime, u_source.stall_cycles);
+    disable_and_idle();
+    check_held(1, "after the capture was cleared");
+    write_status(32'h0000_0008);
+    check_held(0, "after a clear");
+  endtask
+
+  // csr_rst_n alone in mid-stream keeps a set bit and gives no clear, and
+  // rst_n alone clears it. A STATUS read is offered in the first csr_clk cycle
+  // after each release. The set takes the capture's ready state, which
+  // the resets do not close, so a sample offered through the release of rst_n
+  // must not set the bit while s_axis_tready is 0. The RTL releases the core
+  // and capture synchronizers of rst_n at the same edge, so no run can release
+  // them one edge apart.
+  task automatic run_held_resets();
+    logic [31:0] status;
+    logic [1:0] resp;
+    longint released;
+    longint read_taken;
+    longint stalls_before;
+
+    load_case("short");
+    set_phase("csr_rst_n alone with STREAM_HELD set", 50_000);
+    configure_case();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(0);
+    fork
+      u_source.send(0, 1024, BACK_TO_BACK);
+    join_none
+    until_accepted(600);
+    check_held(1, "after the stream was held at sample 512");
+
+    @(posedge csr_drive);
+    csr_rst_n = 0;
+    u_axil.expect_quiet = 1;
+    u_axil.clear_counts();
+    csr_drives(30);
+    @(posedge csr_drive);
+    csr_rst_n = 1;
+    released = csr_cycle;
+    @(posedge csr_sample);
+    @(posedge csr_sample);
+    fork
+      begin
+        @(posedge csr_drive);
+        u_axil.expect_quiet = 0;
+      end
+      u_axil.read(STATUS, status, resp, read_taken);
+    join
+    $display("%0t STATUS 0x%08h read in the first cycle after csr_rst_n, taken at edge %0d after the release",
+             $realtime, status, read_taken - released);
+    if (resp !== OKAY || status[STREAM_HELD_BIT] !== 1)
+      fail($sformatf("STATUS 0x%08h (%s) in the first cycle after csr_rst_n, expected STREAM_HELD 1", status,
+                     response_name(resp)));
+    reg_check(CTRL, 0, "CTRL after csr_rst_n");
+    check_held(1, "after csr_rst_n alone");
+    while (u_source.busy)
+      @(posedge clk_drive);
+    write_status(32'h0000_0008);
+    check_held(0, "after a clear in window 0 with ENABLE at 0");
+
+    set_phase("rst_n alone with STREAM_HELD set", 50_000);
+    reg_write(THRESHOLD, case_config[0]);
+    reg_write(LIMIT, case_config[1]);
+    reg_write(RECIP, case_config[2]);
+    set_enable(1);
+    fork
+      u_source.send(0, 1024, BACK_TO_BACK);
+    join_none
+    clk_drives(16);
+    if (u_source.stall_cycles == 0)
+      fail("stream not held after ENABLE was set again in window 0");
+    check_held(1, "with the stream held after ENABLE was set again in window 0");
+
+    @(posedge clk_drive);
+    rst_n = 0;
+    stream_quiet = 1;
+    u_sink.checking = 0;
+    clk_samples(8);
+    read_status(status);
+    if (status[CORE_RESET_BIT] !== 1 || status[STREAM_HELD_BIT] !== 0)
+      fail($sformatf("STATUS 0x%08h in core reset, expected CORE_RESET 1 and STREAM_HELD 0", status));
+    clk_drives(40);
+    @(posedge clk_sample);
+    u_source.stop = 1;
+    do
+      @(posedge clk_drive);
+    while (u_source.busy);
+    if (s_axis_tvalid !== 1)
+      fail("no sample offered through the release of rst_n");
+
+    stalls_before = stall_count;
+    @(posedge csr_sample);
+    fork
+      begin
+        @(posedge csr_drive);
+        rst_n = 1;
+        released = csr_cycle;
+        @(posedge clk);
+        @(posedge clk);
+        @(posedge clk_drive);
+        stream_quiet = 0;
+        u_sink.checking = 1;
+      end
+      u_axil.read(STATUS, status, resp, read_taken);
+    join
+    $display("%0t STATUS 0x%08h read in the first cycle after rst_n, taken at edge %0d after the release", $realtime,
+             status, read_taken - released);
+    if (read_taken - released != 1)
+      fail($sformatf("STATUS read offered with the release of rst_n taken at edge %0d, expected 1",
+                     read_taken - released));
+    if (resp !== OKAY || status[STREAM_HELD_BIT] !== 0)
+      fail($sformatf("STATUS 0x%08h (%s) in the first cycle after rst_n, expected STREAM_HELD 0", status,
+                     response_name(resp)));
+    u_source.send(0, 100, BACK_TO_BACK, 0, 1);
+    $display("%0t %0d cycle(s) held through the release of rst_n", $realtime, stall_count - stalls_before);
+    check_held(0, "after samples were taken following rst_n alone");
+    disable_and_idle();
+    check_held(0, "after ENABLE was cleared");
+  endtask
+
+  // A clear acts at the first clk edge after the csr_clk edge C0 that takes
+  // it, and a hold at that edge wins. The clears go in while the load of
+  // window 0 frees one slot every third cycle and a sample is offered every
+  // third cycle, so a sample is held at one clk edge and taken at the next.
+  // A STATUS read accepted at C0 + 2 must return 1 exactly when a sample was
+  // held at a clk edge from the clear's edge to the last one before the
+  // read. Only a clear that met a hold at its own edge and none at the two
+  // after it tells a clear at one edge from a clear at two, so the run fails
+  // unless at least ten clears were of that kind.
+  task automatic run_held_clear_edge();
+    logic [31:0] status;
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
+    longint write_taken;
+    longint read_taken;
+    longint first;
+    longint last;
+    bit expected;
+    bit logged;
+    int clears = 0;
+    int held_clears = 0;
+    int edge_clears = 0;
+
+    load_case("short");
+    set_phase("clears while samples are held for one edge", case_budget() + 100_000);
+    configure_case();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    if (u_axil.edges != csr_cycle)
+      fail($sformatf("AXI4-Lite agent counts %0d csr_clk edges, the bench %0d", u_axil.edges, csr_cycle));
+    stall_logging = 1;
+    fork
+      u_source.send(0, 767, INTERVAL, 3);
+    join_none
+    until_accepted(512);
+
+    held_clearing = 1;
+    while (u_source.busy) begin
+      fork
+        u_axil.write(STATUS, 32'h0000_0008, 4'h1, write_resp, write_taken);
+        begin
+          csr_drives(2);
+          u_axil.read(STATUS, status, read_resp, read_taken);
+        end
+      join
+      clears++;
+      if (write_resp !== OKAY || read_resp !== OKAY)
+        fail($sformatf("STATUS clear answered %s and its read %s", response_name(write_resp),
+                       response_name(read_resp)));
+      if (read_taken != write_taken + 2)
+        fail($sformatf("STATUS read taken %0d edges after the clear, expected 2", read_taken - write_taken));
+
+      // csr_clk edge n is clk edge 2n - 1.
+      first = 2 * write_taken;
+      last = 2 * read_taken - 2;
+      expected = 0;
+      logged = 1;
+      for (longint e = first; e <= last; e++) begin
+        logged &= stall_log.exists(e);
+        expected |= stall_log.exists(e) && stall_log[e];
+      end
+      if (!logged)
+        fail($sformatf("clk edges %0d to %0d not all logged", first, last));
+      if (stall_log[first])
+        held_clears++;
+      if (stall_log[first] && !stall_log[first + 1] && !stall_log[first + 2])
+        edge_clears++;
+      if (status[STREAM_HELD_BIT] !== expected)
+        fail($sformatf("STATUS 0x%08h after a clear at clk edge %0d, expected STREAM_HELD %0d (holds %b from there)",
+                       status, first, expected, {stall_log[first], stall_log[first + 1], stall_log[first + 2]}));
+    end
+    csr_samples(2);
+    held_clearing = 0;
+    stall_logging = 0;
+    stall_log.delete();
+    $display("%0t %0d clears, %0d with a hold at their clk edge, %0d of them with none at the two edges after it",
+             $realtime, clears, held_clears, edge_clears);
+    if (edge_clears < 10)
+      fail($sformatf("%0d clears met a hold at their own clk edge alone, expected at least 10", edge_clears));
+
+    set_enable(0);
+    collect_records();
+    wait_idle(1);
+    engine_parked = 1;
+  endtask
+
+  // The STREAM HELD runs go in a process of their own, so that the main
+  // process keeps the size of the locked bench's: as one process, the
+  // simulator's C++ for it took about a quarter of an hour to compile.
+  bit held_start = 0;
+  bit held_done = 0;
+  initial begin
+    wait (held_start);
+    case (test)
+      "held_report": run_held_report();
+      "held_realrate": run_held_realrate();
+      "held_clear": run_held_clear();
+      "held_set_wins": run_held_set_wins();
+      "held_reenable": run_held_reenable();
+      "held_resets": run_held_resets();
+      "held_clear_edge": run_held_clear_edge();
+    endcase
+    held_done = 1;
+  end
+
   // MAIN
   initial begin
     $timeformat(-9, 1, " ns", 0);
@@ -1547,6 +2106,11 @@
       "duplicate_disable": run_duplicate_disable();
       "reenable": run_reenable();
       "unaligned": run_unaligned();
+      "held_report", "held_realrate", "held_clear", "held_set_wins", "held_reenable", "held_resets",
+      "held_clear_edge": begin
+        held_start = 1;
+        wait (held_done);
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
