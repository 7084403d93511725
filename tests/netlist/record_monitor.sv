module rapd_record_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  rapd_tb bench ();

  // A record leaves at the clk edge that follows a sample point with tvalid
  // and tready both high, which is where the bench's sink takes it.
  always @(posedge bench.clk_sample)
    if (bench.u_sink.checking && bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1)
      $display("RECORD %0d %h", bench.cycle + 1, bench.m_axis_tdata);
endmodule
