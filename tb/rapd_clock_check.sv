module rapd_clock_check
  import rapd_tb_pkg::*;
(
  input wire gclk
);
  timeunit 1ns;
  timeprecision 1ps;

  // An idle unit's clock may run this many more edges while its gate closes:
  // the capture keeps its clock four cycles after its last event, and every
  // unit keeps it one edge past the release of its reset.
  localparam int unsigned IDLE_EDGES = 8;

  string        path;
  int           gate = -1;
  clock_group_t group;
  bit           reported = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // WHICH UNIT
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < UNIT_CLOCK_GATES; i++)
      if (contains(path, GATE_NAMES[i]))
        gate = i;
    clock_gates_bound++;
    if (gate < 0) begin
      clock_errors++;
      $display("BENCH FAIL: clock gate cell %s belongs to no unit that the bench knows", path);
    end else begin
      group = GATE_GROUPS[gate];
      clock_gates_seen[gate] = 1'b1;
    end
  end

  // IDLE EDGES
  // The count is updated a quarter period before each edge of the unit's
  // clock, so it tells whether the unit was idle when the gate latched.
  always @(posedge gclk) begin
    if (gate >= 0 && !reported && idle_cycles[group] > IDLE_EDGES) begin
      reported = 1;
      clock_errors++;
      $display("BENCH FAIL: %0t %s: clock edge after %0d idle cycles of its unit", $realtime, GATE_NAMES[gate],
               idle_cycles[group]);
    end
  end
endmodule

// Every unit clock gate of the RTL is this cell. Gate-level simulation
// inlines the cells, so there the checker is bound nowhere.
bind sky130_fd_sc_hd__sdlclkp_4 rapd_clock_check u_clock_check (.gclk(GCLK));
