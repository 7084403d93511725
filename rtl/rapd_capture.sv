// Sample stream capture into the circular 512-sample window memory.
module rapd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        enable,
  input  logic        engine_idle,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        window_ready,
  input  logic        window_start,
  input  logic        load_valid,
  input  logic [8:0]  load_index,
  output logic        load_ready,
  output logic [31:0] load_data,
  output logic        load_data_valid,
  input  logic        window_done,
  output logic [15:0] window_number,
  output logic        capture_active,
  output logic        sram_en,
  output logic        sram_we,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,  // cleared
    RUN   = 2'd1,  // samples are written
    DRAIN = 2'd2   // disabled, waiting for the engine before the clear
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        enable_q;
  logic        ready_q;
  logic        window_ready_q;
  logic        active_q;
  logic        loading_q;
  logic [9:0]  sample_count_q;  // samples written since the clear, modulo 1024
  logic [9:0]  free_limit_q;    // first sample that may not be written yet, modulo 1024
  logic [15:0] next_window_q;
  logic [15:0] window_number_q;
  logic        write_pending_q;
  logic [8:0]  write_slot_q;
  logic [31:0] write_data_q;
  logic [1:0]  read_pipe_q;

  logic        clear;
  logic        stream_ready;
  logic        sample_write;
  logic        load_accept;
  logic        load_done;
  logic        slot_freed;
  logic [9:0]  sample_count_plus;
  logic [9:0]  sample_count_hold;
  logic [9:0]  sample_count_next;
  logic [9:0]  free_limit_next;
  logic [15:0] next_window_next;
  logic [9:0]  window_end;
  logic        loading_next;
  logic        run_next;
  logic        complete_write;
  logic        complete_hold;
  logic        room_write;
  logic        room_hold;

  // MODE
  // After a disable the pointers are kept until the engine has finished its
  // window, and only then cleared. A new enable in that time stalls the stream
  // so that the next capture starts from a clear memory.
  assign clear = (state_q == DRAIN) & engine_idle & ~loading_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:    if (enable_q) state_next = RUN;
      RUN:     if (!enable_q) state_next = DRAIN;
      DRAIN:   if (clear) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // HANDSHAKES
  // The asynchronous reset closes the port at once, and in reset the register takes
  // the value that follows a clear, so the port is ready in the cycle after the edge
  // that ends the reset. The synchronous reset also holds the port closed, in case its
  // chain releases an edge after the other one. Only handshakes seen at the port count.
  assign stream_ready = ready_q & rst_n & rst_sync_n;
  assign sample_write = s_axis_tvalid & stream_ready & (state_q == RUN);
  assign load_ready   = loading_q & ~write_pending_q;
  assign load_accept  = load_valid & load_ready;
  assign load_done    = window_done & loading_q;

  // SLOT FREEING
  // Reading index i of window w frees the slot of sample 256w + i for i < 256,
  // because window w - 1 has read that sample already. Only reads in index
  // order advance the limit, and the end of the load frees the rest of the
  // half. Each index is read once a window, so the limit stops at the half.
  assign slot_freed = load_accept & ~load_index[8] & (load_index[7:0] == free_limit_q[7:0]);

  // COUNTERS
  // The sample handshake comes late in the cycle from the port, so each result
  // that depends on it is formed for both cases and selected last.
  assign sample_count_plus = sample_count_q + 10'd1;
  assign sample_count_hold = clear ? 10'd0 : sample_count_q;
  assign sample_count_next = sample_write ? sample_count_plus : sample_count_hold;

  always_comb begin
    free_limit_next  = free_limit_q + {9'd0, slot_freed};
    next_window_next = next_window_q + {15'd0, window_start};
    if (load_done)
      free_limit_next = {window_number_q[1:0] + 2'd3, 8'h00};
    if (clear) begin
      free_limit_next  = 10'd512;
      next_window_next = 16'd0;
    end
  end

  assign loading_next = window_start | (loading_q & ~window_done);
  assign run_next     = state_next == RUN;

  // Window w is complete once sample 256w + 511 is written.
  assign window_end     = {next_window_next[1:0] ^ 2'b10, 8'h00};
  assign complete_write = run_next & (sample_count_plus == window_end);
  assign complete_hold  = run_next & (sample_count_q == window_end);

  // The enable copy is kept over rst_n, as CTRL is, so an enabled capture
  // leaves its reset already running and keeps the first sample after it.
  always_ff @(posedge clk)
    enable_q <= enable;

  always_ff @(posedge clk)
    if (!rst_sync_n) begin
      state_q         <= enable_q ? RUN : IDLE;
      loading_q       <= 1'b0;
      sample_count_q  <= 10'd0;
      free_limit_q    <= 10'd512;
      next_window_q   <= 16'd0;
      window_number_q <= 16'd0;
      window_ready_q  <= 1'b0;
      active_q        <= 1'b0;
    end else begin
      state_q         <= state_next;
      loading_q       <= loading_next;
      sample_count_q  <= sample_count_next;
      free_limit_q    <= free_limit_next;
      next_window_q   <= next_window_next;
      window_ready_q  <= sample_write ? complete_write : complete_hold;
      active_q        <= state_next != IDLE;
      if (window_start)
        window_number_q <= next_window_q;
    end

  // STREAM READY
  // Outside RUN the stream is discarded while disabled and stalled while enabled.
  assign room_write = sample_count_plus != free_limit_next;
  assign room_hold  = sample_count_q != free_limit_next;

  always_ff @(posedge clk)
    if (!rst_sync_n)
      ready_q <= enable_q | ~enable;
    else if (run_next)
      ready_q <= sample_write ? room_write : room_hold;
    else
      ready_q <= ~enable;

  // MEMORY PORT
  // Samples are written one cycle after their handshake and win the port over
  // load reads. The sample and its slot are taken every cycle, and the pending
  // flag alone decides the write. Nothing on these pins is reset asynchronously.
  always_ff @(posedge clk)
    if (!rst_sync_n)
      write_pending_q <= 1'b0;
    else
      write_pending_q <= sample_write;

  always_ff @(posedge clk) begin
    write_slot_q <= sample_count_q[8:0];
    write_data_q <= s_axis_tdata;
  end

  assign sram_en    = write_pending_q | load_accept;
  assign sram_we    = write_pending_q;
  assign sram_addr  = write_pending_q ? write_slot_q : {load_index[8] ^ window_number_q[0], load_index[7:0]};
  assign sram_wdata = write_data_q;

  // LOAD DATA
  always_ff @(posedge clk)
    if (!rst_sync_n)
      read_pipe_q <= 2'b00;
    else
      read_pipe_q <= {read_pipe_q[0], load_accept};

  // OUTPUTS
  assign s_axis_tready   = stream_ready;
  assign window_ready    = window_ready_q;
  assign window_number   = window_number_q;
  assign capture_active  = active_q;
  assign load_data       = sram_rdata;
  assign load_data_valid = read_pipe_q[1];

endmodule
