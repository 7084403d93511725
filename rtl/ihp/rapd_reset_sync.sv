// Reset synchronizer giving an asynchronously asserted and a fully synchronous reset for one clock.
module rapd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_q;
  logic [1:0] sync_q;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n)
      async_q <= 2'b00;
    else
      async_q <= {async_q[0], 1'b1};

  // BOTH EDGES SYNCHRONOUS
  always_ff @(posedge clk)
    sync_q <= {sync_q[0], rst_in_n};

  // The tester drives the resets directly in scan mode.
  assign rst_async_n = test_mode ? rst_in_n : async_q[1];
  assign rst_sync_n  = test_mode ? rst_in_n : sync_q[1];

endmodule
