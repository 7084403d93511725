--- a/tb/rapd_tb.sv	2026-12-23 07:50:10.706753118 +0000
+++ b/tb/rapd_tb.sv	2026-12-23 08:05:56.880483898 +0000
@@ -1426,2 +1426,300 @@
 
+  // ENABLE COPY RUNS
+  // Each csr_rst_n pulse here spans exactly one rising csr_clk edge: the pin
+  // falls on the present clk drive strobe and rises on the drive strobe half
+  // a clk cycle after the next csr_clk edge, or with late_rise set one and a
+  // half. Edges count from the first clk edge after the fall, edge 1.
+  // csr_clk edge n is clk edge 2n - 1, so a fall with an even cycle count
+  // comes just before a csr_clk edge.
+  longint pulse_fall = -1;        // clk edges before the last pulse fell
+
+  task automatic csr_reset_pulse(input bit late_rise = 0);
+    csr_rst_n = 0;
+    pulse_fall = cycle;
+    u_axil.expect_quiet = 1;
+    u_axil.clear_counts();
+    @(posedge csr_drive);
+    if (late_rise)
+      @(posedge clk_drive);
+    csr_rst_n = 1;
+    @(posedge csr_sample);
+    @(posedge csr_sample);
+    @(posedge csr_drive);
+    u_axil.expect_quiet = 0;
+  endtask
+
+  function automatic string pulse_phase(input bit before_csr_edge);
+    return before_csr_edge ? "just before a csr_clk edge" : "just before a clk edge between csr_clk edges";
+  endfunction
+
+  function automatic string rise_name(input bit late_rise);
+    return late_rise ? "late rise" : "early rise";
+  endfunction
+
+  task automatic until_phase(input bit before_csr_edge);
+    do
+      @(posedge clk_drive);
+    while ((cycle % 2 == 0) != before_csr_edge);
+  endtask
+
+  // Writes back the registers that csr_rst_n resets. The preamble is kept.
+  task automatic restore_registers();
+    reg_write(THRESHOLD, case_config[0]);
+    reg_write(LIMIT, case_config[1]);
+    reg_write(RECIP, case_config[2]);
+  endtask
+
+  // Starts samples 0 to 767 back to back so that the first is taken at an
+  // edge of the given parity.
+  task automatic send_windows(input int parity);
+    do
+      @(posedge clk_drive);
+    while (cycle % 2 != parity);
+    fork
+      u_source.send(0, 768, BACK_TO_BACK);
+    join_none
+    do
+      @(posedge clk_sample);
+    while (u_source.first_taken < 0);
+  endtask
+
+  // Window 0 of limit_0 ends at the edge before its record's transfer, at
+  // which the record enters the report path, and window 1 is complete and
+  // waits. A pulse that falls `spacing` clk cycles before that edge, so that
+  // the edge is edge `spacing`, must drop window 1.
+  task automatic pulse_window(input int spacing, input bit before_csr_edge, input longint record_offset);
+    logic [31:0] status;
+    longint window_end;
+    int parity;
+
+    set_phase($sformatf("csr_rst_n pulse %0d cycles before the end of window 0, %s", spacing,
+                        pulse_phase(before_csr_edge)), 250_000);
+    restore_registers();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    // the stream's start sets the phase of the window end against csr_clk
+    parity = int'((record_offset - 1 - spacing + (before_csr_edge ? 0 : 1)) % 2);
+    send_windows(parity);
+    window_end = u_source.first_taken + record_offset - 1;
+    while (cycle < window_end - spacing)
+      @(posedge clk_drive);
+    if ((cycle % 2 == 0) != before_csr_edge)
+      fail("pulse not at the phase asked for");
+    csr_reset_pulse();
+    until_received(1);
+    if (u_sink.taken_cycle[0] != window_end + 1)
+      fail($sformatf("record of window 0 taken at edge %0d after the pulse fell, expected edge %0d",
+                     u_sink.taken_cycle[0] - pulse_fall, spacing + 1));
+
+    read_status(status);
+    if (status[BUSY_BIT])
+      fail($sformatf("BUSY 1 after window 0, so window 1 started after a pulse %0d cycles before its end, %s",
+                     spacing, pulse_phase(before_csr_edge)));
+    reg_write(PREAMBLE, case_preamble[0]);
+    disable_and_idle();
+    if (u_sink.received != u_sink.expected_count)
+      fail($sformatf("%0d records after the pulse, expected the %0d of window 0", u_sink.received,
+                     u_sink.expected_count));
+  endtask
+
+  // The record's edge is measured from the first sample's transfer in a
+  // window without a pulse. ENABLE is cleared there after the load of window
+  // 0, which drops window 1 and leaves the record's timing as in the pulse
+  // runs. Each spacing is then tried at both phases.
+  task automatic run_csr_reset_pulse_window();
+    longint record_offset;
+
+    load_case("limit_0");
+    set_phase("window 0 without a pulse", 100_000);
+    configure_case();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    send_windows(0);
+    while (u_source.busy)
+      @(posedge clk_drive);
+    clk_drives(2000);
+    set_enable(0);
+    until_received(1);
+    record_offset = u_sink.taken_cycle[0] - u_source.first_taken;
+    $display("%0t record of window 0 taken %0d clk cycles after the first sample", $realtime, record_offset);
+    disable_and_idle();
+
+    for (int at_csr_edge = 1; at_csr_edge >= 0; at_csr_edge--)
+      for (int spacing = 6; spacing >= 3; spacing--)
+        pulse_window(spacing, at_csr_edge != 0, record_offset);
+  endtask
+
+  // The capture is full, with window 0 of limit_0 in process and no sample
+  // offered, and STREAM_HELD is cleared where the design has it (a STATUS
+  // write changes nothing in the others). After a pulse, with ENABLE at 0,
+  // s_axis_tready must be 1 from edge 6 on, the sample offered from edge
+  // `offer_edge` must be taken by edge 6 or at once, and STREAM_HELD stays 0.
+  task automatic pulse_stream(input int offer_edge, input bit before_csr_edge, input bit late_rise);
+    logic [31:0] status;
+    longint latest_edge;
+    int low_edge = 0;
+
+    set_phase($sformatf("csr_rst_n pulse %s, %s, sample offered from edge %0d", pulse_phase(before_csr_edge),
+                        rise_name(late_rise), offer_edge), 100_000);
+    restore_registers();
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    u_sink.ready_percent = 0;
+    u_source.send(0, 768, BACK_TO_BACK);
+    @(posedge clk_sample);
+    if (s_axis_tready !== 0)
+      fail("s_axis_tready 1 after 768 samples, so the capture is not full");
+    u_sink.ready_percent = 100;
+    reg_write(STATUS, 32'h0000_0008, 4'h1);
+
+    until_phase(before_csr_edge);
+    fork
+      csr_reset_pulse(late_rise);
+      begin
+        clk_drives(offer_edge - 2);
+        u_source.send(0, 1, BACK_TO_BACK);
+      end
+      for (int e = 1; e <= 64; e++) begin
+        @(posedge clk_sample);
+        if (e >= 6 && s_axis_tready !== 1 && low_edge == 0)
+          low_edge = e;
+      end
+    join
+    if (low_edge != 0)
+      fail($sformatf("s_axis_tready 0 at edge %0d after a pulse %s, with ENABLE cleared", low_edge,
+                     pulse_phase(before_csr_edge)));
+    latest_edge = offer_edge > 6 ? offer_edge : 6;
+    if (u_source.first_taken - pulse_fall > latest_edge)
+      fail($sformatf("sample offered from edge %0d after a pulse %s taken at edge %0d, expected by edge %0d", offer_edge,
+                     pulse_phase(before_csr_edge), u_source.first_taken - pulse_fall, latest_edge));
+    read_status(status);
+    if (status[3] !== 0)
+      fail($sformatf("STATUS 0x%08h after a pulse %s with a sample offered from edge %0d, expected STREAM_HELD 0",
+                     status, pulse_phase(before_csr_edge), offer_edge));
+    disable_and_idle();
+    if (u_sink.received != u_sink.expected_count)
+      fail($sformatf("%0d records after the pulse, expected the %0d of window 0", u_sink.received,
+                     u_sink.expected_count));
+  endtask
+
+  // Every offer edge meets both phases of the fall, and each of the four
+  // pulse shapes meets three offer edges.
+  task automatic run_csr_reset_pulse_stream();
+    load_case("limit_0");
+    set_phase("csr reset pulse configuration", 50_000);
+    configure_case();
+    for (int at_csr_edge = 1; at_csr_edge >= 0; at_csr_edge--)
+      for (int offer_edge = 4; offer_edge <= 9; offer_edge++)
+        pulse_stream(offer_edge, at_csr_edge != 0, offer_edge % 2 != 0);
+  endtask
+
+  // ENABLE is cleared and set again while window 0 of limit_0 is processed,
+  // so the stream is held until the window has completed and the capture is
+  // cleared. After BUSY reads 0, s_axis_tready must stay 1 through `quiet`
+  // cycles with no sample offered and the capture clock stopped, and the
+  // sample then offered must be taken at its first edge, with STREAM_HELD 0.
+  bit     ready_watch = 0;
+  longint ready_edge = -1;        // clk edge at which s_axis_tready rose after the window
+
+  task automatic quiet_trial(input int quiet);
+    logic [31:0] status;
+    longint offered;
+    int polls = 0;
+    int low_cycles = 0;
+
+    set_phase($sformatf("ENABLE set again in window 0, then %0d quiet cycles", quiet), 100_000 + quiet);
+    enable_capture();
+    u_sink.restart();
+    u_sink.limit(u_sink.window_count(0));
+    u_source.send(0, 512, BACK_TO_BACK);
+    do begin
+      read_status(status);
+      polls++;
+    end while (!status[BUSY_BIT] && polls < 100);
+    set_enable(0);
+    set_enable(1);
+    reg_write(STATUS, 32'h0000_0008, 4'h1);
+    read_status(status);
+    if (!status[BUSY_BIT])
+      fail("window 0 had ended before ENABLE was set again, so the case is not played");
+    if (s_axis_tready !== 0)
+      fail("s_axis_tready 1 after ENABLE was set again in window 0, expected the stream held");
+
+    ready_watch = 1;
+    ready_edge = -1;
+    fork
+      begin
+        while (s_axis_tready !== 1 && ready_watch)
+          @(posedge clk_sample);
+        if (ready_watch)
+          ready_edge = cycle;
+      end
+    join_none
+    do begin
+      csr_drives(8);
+      read_status(status);
+    end while (status[BUSY_BIT]);
+
+    @(posedge clk_drive);
+    capture_parked = 1;
+    for (int i = 0; i < quiet; i++) begin
+      @(posedge clk_sample);
+      if (s_axis_tready !== 1)
+        low_cycles++;
+    end
+    @(posedge clk_drive);
+    capture_parked = 0;
+    ready_watch = 0;
+    if (low_cycles != 0)
+      fail($sformatf("s_axis_tready 0 in %0d of %0d quiet cycles after window 0 had completed", low_cycles, quiet));
+
+    fork
+      u_source.send(0, 1, BACK_TO_BACK);
+    join_none
+    do
+      @(posedge clk_sample);
+    while (s_axis_tvalid !== 1);
+    offered = cycle + 1;
+    while (u_source.busy)
+      @(posedge clk_drive);
+    if (ready_edge >= 0)
+      $display("%0t s_axis_tready rose %0d clk edges after the record of window 0, and the sample was taken at the edge it was offered for, %0d edges after the record",
+               $realtime, ready_edge - u_sink.taken_cycle[0], u_source.first_taken - u_sink.taken_cycle[0]);
+    if (u_source.first_taken != offered)
+      fail($sformatf("sample offered after %0d quiet cycles taken at edge %0d after its offer, expected the first",
+                     quiet, u_source.first_taken - offered + 1));
+    read_status(status);
+    if (status[3] !== 0)
+      fail($sformatf("STATUS 0x%08h after the sample was taken, expected STREAM_HELD 0", status));
+    disable_and_idle();
+    if (u_sink.received != u_sink.expected_count)
+      fail($sformatf("%0d records of window 0, expected %0d", u_sink.received, u_sink.expected_count));
+  endtask
+
+  task automatic run_reenable_quiet_stream();
+    load_case("limit_0");
+    set_phase("quiet stream configuration", 50_000);
+    configure_case();
+    quiet_trial(200);
+    quiet_trial(3000);
+    quiet_trial(30_000);
+  endtask
+
+  // These runs have a process of their own, which keeps the main process
+  // small enough for Verilator to compile quickly.
+  bit enable_runs_start = 0;
+  bit enable_runs_done = 0;
+  initial begin
+    wait (enable_runs_start);
+    case (test)
+      "csr_reset_pulse_window": run_csr_reset_pulse_window();
+      "csr_reset_pulse_stream": run_csr_reset_pulse_stream();
+      "reenable_quiet_stream": run_reenable_quiet_stream();
+    endcase
+    enable_runs_done = 1;
+  end
+
   // ADDRESSES NOT WORD ALIGNED
@@ -1548,2 +1846,6 @@
       "reenable": run_reenable();
+      "csr_reset_pulse_window", "csr_reset_pulse_stream", "reenable_quiet_stream": begin
+        enable_runs_start = 1;
+        wait (enable_runs_done);
+      end
       "unaligned": run_unaligned();
