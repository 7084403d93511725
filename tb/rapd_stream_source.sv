module rapd_stream_source
  import rapd_tb_pkg::*;
(
  input  logic        drive,
  input  logic        sample,
  input  logic [63:0] cycle,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 4096;

  logic [31:0] data [0:DEPTH-1];
  int          count = 0;
  int          errors = 0;
  bit          stop = 0;            // set on a sample strobe, seen at the next drive strobe
  bit          busy = 0;
  int          accepted = 0;        // samples taken by the current or last send
  longint      first_taken = -1;    // clk edge that took the first sample of the send
  int          stall_cycles = 0;    // cycles with tvalid high and tready low

  initial begin
    tdata = '0;
    tvalid = 0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0t s_axis: %s", $realtime, message);
  endfunction

  function automatic void load(input string path, input int n);
    if (n > DEPTH) begin
      fail($sformatf("%s holds %0d samples, more than the bench's %0d", path, n, DEPTH));
      n = DEPTH;
    end
    $readmemh(path, data, 0, n - 1);
    count = n;
  endfunction

  // SEND
  // Offers samples first .. first+n-1 in order and holds each until it is
  // taken. INTERVAL offers one every `param` cycles, RANDOM_GAPS leaves a
  // cycle idle with `param` percent chance, JUNK sends random words back to
  // back. With strict set, tready must be high whenever tvalid is.
  task automatic send(input int first, input int n, input stream_mode_t mode, input int param = 0,
                      input bit strict = 0);
    longint next_offer;
    bit take;

    busy = 1;
    stop = 0;
    accepted = 0;
    first_taken = -1;
    stall_cycles = 0;
    if (mode != JUNK && first + n > count) begin
      fail($sformatf("send of samples %0d to %0d past the %0d loaded", first, first + n - 1, count));
      n = count - first;
    end

    @(posedge drive);
    next_offer = cycle;
    while (accepted < n && !stop) begin
      if (!tvalid) begin
        if (mode == BACK_TO_BACK || mode == JUNK
            || (mode == INTERVAL && cycle >= next_offer)
            || (mode == RANDOM_GAPS && $urandom_range(99) >= param)) begin
          tdata = mode == JUNK ? $urandom : data[first + accepted];
          tvalid = 1;
          next_offer = cycle + param;
        end
      end

      @(posedge sample);
      if ($isunknown(tready))
        fail("tready unknown");
      take = tvalid && tready;
      if (tvalid && !tready) begin
        stall_cycles++;
        if (strict)
          fail($sformatf("tready low with tvalid high at sample %0d", accepted));
      end

      @(posedge drive);
      if (take) begin
        if (accepted == 0)
          first_taken = cycle;
        accepted++;
        tvalid = 0;
      end
    end
    busy = 0;
  endtask

  // Drops tvalid at the next drive strobe.
  task automatic idle();
    @(posedge drive);
    tvalid = 0;
  endtask
endmodule
