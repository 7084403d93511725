package rapd_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    BACK_TO_BACK,     // tvalid high whenever a sample is left
    INTERVAL,         // one sample offered every given number of cycles
    RANDOM_GAPS,      // idle cycles with a given percent chance
    JUNK              // random words back to back
  } stream_mode_t;

  // UNIT CLOCKS
  // The bench counts, for each group of units, the cycles of the group's
  // clock for which the units have had nothing to do, and the checker in
  // each unit clock gate reads the count at every edge that the gate lets
  // through.
  typedef enum int {
    CLOCK_CSR,        // register block
    CLOCK_CAPTURE,    // capture
    CLOCK_ENGINE,     // sequencer, transform engine, correlator, estimate, cancellation
    CLOCK_REPORT,     // report path
    CLOCK_GROUPS
  } clock_group_t;

  localparam int UNIT_CLOCK_GATES = 8;
  localparam string GATE_NAMES [UNIT_CLOCK_GATES] = '{
    "u_csr_clock_gate", "u_capture_clock_gate", "u_ctrl_clock_gate", "u_fft_clock_gate",
    "u_correlator_clock_gate", "u_peak_clock_gate", "u_cancel_clock_gate", "u_report_clock_gate"
  };
  localparam clock_group_t GATE_GROUPS [UNIT_CLOCK_GATES] = '{
    CLOCK_CSR, CLOCK_CAPTURE, CLOCK_ENGINE, CLOCK_ENGINE, CLOCK_ENGINE, CLOCK_ENGINE, CLOCK_ENGINE, CLOCK_REPORT
  };

  int unsigned idle_cycles [CLOCK_GROUPS];
  int unsigned longest_idle [CLOCK_GROUPS];
  int          clock_gates_bound = 0;
  logic [UNIT_CLOCK_GATES-1:0] clock_gates_seen = '0;
  int          clock_errors = 0;
endpackage
