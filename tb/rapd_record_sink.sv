module rapd_record_sink (
  input  logic        drive,
  input  logic        sample,
  input  logic [63:0] cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 256;

  logic [63:0] expected [0:DEPTH-1];
  int          loaded_count = 0;    // records in the loaded list
  int          expected_count = 0;  // records the current case may give
  int          received = 0;
  int          held_cycles = 0;     // cycles with tvalid high and tready low
  int          errors = 0;
  bit          checking = 0;
  int          ready_percent = 100;
  logic [63:0] taken_data [0:DEPTH-1];
  longint      taken_cycle [0:DEPTH-1];

  logic        held = 0;
  logic [63:0] held_data;

  initial tready = 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0t m_axis: %s", $realtime, message);
  endfunction

  function automatic string fields(input logic [63:0] record);
    return $sformatf("%016h (window %0d iteration %0d bin %0d lag %0d phase %0d amplitude %0d)",
                     record, record[63:48], record[13:12], record[11:9], record[8:0],
                     $signed(record[31:16]), record[47:32]);
  endfunction

  function automatic void clear();
    loaded_count = 0;
    expected_count = 0;
    received = 0;
  endfunction

  // Appends the records of one window from a list, or all with window < 0.
  function automatic void add(input string path, input int n, input int window = -1);
    logic [63:0] list [0:DEPTH-1];

    if (n > DEPTH) begin
      fail($sformatf("%s holds %0d records, more than the bench's %0d", path, n, DEPTH));
      n = DEPTH;
    end
    if (n > 0)
      $readmemh(path, list, 0, n - 1);
    for (int i = 0; i < n; i++)
      if ((window < 0 || list[i][63:48] == window) && loaded_count < DEPTH) begin
        expected[loaded_count] = list[i];
        loaded_count++;
      end
    expected_count = loaded_count;
  endfunction

  // The records of window `window` of a list, expected under window number
  // `number`, as when the same samples arrive after the capture was cleared.
  function automatic void add_renumbered(input string path, input int n, input int window, input int number);
    int first = loaded_count;

    add(path, n, window);
    for (int i = first; i < loaded_count; i++)
      expected[i][63:48] = 16'(number);
  endfunction

  function automatic void load(input string path, input int n);
    clear();
    add(path, n);
  endfunction

  // Expect only the first n records of the loaded list.
  function automatic void limit(input int n);
    expected_count = n;
  endfunction

  // Starts the comparison again from the first record of the list.
  function automatic void restart();
    received = 0;
    held = 0;
    held_cycles = 0;
  endfunction

  function automatic int window_count(input int window);
    int n = 0;
    for (int i = 0; i < loaded_count; i++)
      if (expected[i][63:48] <= window)
        n++;
    return n;
  endfunction

  // READY
  always @(posedge drive) begin
    if (ready_percent >= 100)
      tready = 1;
    else
      tready = $urandom_range(99) < ready_percent;
  end

  // COMPARE
  always @(posedge sample) begin
    if (checking) begin
      if ($isunknown(tvalid))
        fail("tvalid unknown");
      if (held && !(tvalid && tdata == held_data))
        fail($sformatf("record changed or withdrawn before tready: was %016h, now tvalid %b data %016h",
                       held_data, tvalid, tdata));
      held = tvalid && !tready;
      held_data = tdata;
      if (held)
        held_cycles++;

      if (tvalid && tready) begin
        if (received >= expected_count)
          fail($sformatf("unexpected record %0d: %s", received, fields(tdata)));
        else if (tdata !== expected[received])
          fail($sformatf("record %0d differs: got %s, expected %s", received, fields(tdata),
                         fields(expected[received])));
        if (received < DEPTH) begin
          taken_data[received] = tdata;
          taken_cycle[received] = cycle + 1;
        end
        received++;
      end
    end
  end

  // FIGURES
  // Intervals between handshakes, in clk cycles: the largest between two
  // records of one window, and between the first records of two windows
  // that follow each other.
  function automatic void figures(output longint iteration_cycles, output longint window_cycles);
    int last = received < DEPTH ? received : DEPTH;
    longint first_of_window = -1;

    iteration_cycles = 0;
    window_cycles = 0;
    for (int i = 0; i < last; i++) begin
      if (i > 0 && taken_data[i][63:48] == taken_data[i - 1][63:48]) begin
        if (taken_cycle[i] - taken_cycle[i - 1] > iteration_cycles)
          iteration_cycles = taken_cycle[i] - taken_cycle[i - 1];
      end else begin
        if (i > 0 && taken_data[i][63:48] == taken_data[i - 1][63:48] + 16'd1 && first_of_window >= 0)
          if (taken_cycle[i] - first_of_window > window_cycles)
            window_cycles = taken_cycle[i] - first_of_window;
        first_of_window = taken_cycle[i];
      end
    end
  endfunction
endmodule
