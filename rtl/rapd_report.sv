// Record FIFO of four entries with the AXI4-Stream report output.
module rapd_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 4;

  logic [63:0] entry_q [DEPTH];
  logic [2:0]  count_q;
  logic        valid_q;
  logic        full_q;
  logic        push;
  logic        pop;
  logic [2:0]  count_hold;
  logic [2:0]  count_pop;

  // HANDSHAKES
  assign pop        = valid_q & m_axis_tready;
  assign push       = record_valid & ~full_q;
  assign count_hold = count_q + {2'b00, push};
  assign count_pop  = count_hold - 3'd1;

  // STORAGE
  // Entry 0 drives the port. A pop moves every entry down by one, and a push
  // fills the first entry that is free after that move. The receiver's ready
  // comes late from the port, so it only selects between the two cases.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [63:0] above;
    logic        land_hold;
    logic        land_pop;

    if (i < DEPTH - 1) begin : g_shift
      assign above = entry_q[i+1];
    end else begin : g_top
      assign above = entry_q[i];
    end

    assign land_hold = push & (count_q == 3'(i));
    assign land_pop  = push & (count_q == 3'(i + 1));

    always_ff @(posedge clk)
      if (pop)
        entry_q[i] <= land_pop ? record_data : above;
      else if (land_hold)
        entry_q[i] <= record_data;
  end

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_q <= 3'd0;
      valid_q <= 1'b0;
      full_q  <= 1'b0;
    end else if (pop) begin
      count_q <= count_pop;
      valid_q <= count_pop != 3'd0;
      full_q  <= count_pop == 3'(DEPTH);
    end else begin
      count_q <= count_hold;
      valid_q <= count_hold != 3'd0;
      full_q  <= count_hold == 3'(DEPTH);
    end

  // OUTPUTS
  assign record_ready  = ~full_q;
  assign m_axis_tvalid = valid_q;
  assign m_axis_tdata  = entry_q[0];

endmodule
