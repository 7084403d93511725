// Window, iteration and hypothesis sequencer of the detector.
module rapd_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // settings, copied at each window start
  input  logic        enable,
  input  logic [28:0] threshold_in,
  input  logic [2:0]  limit_in,
  input  logic [15:0] recip_in,
  output logic [28:0] threshold,
  output logic [15:0] recip,

  // capture
  input  logic        window_ready,
  output logic        window_start,
  output logic        engine_idle,
  output logic        busy,

  // transform engine
  output logic        fft_start_forward,
  output logic        fft_start_hypothesis,
  output logic        fft_start_cancel,
  input  logic        fft_done,
  output logic [2:0]  code,

  // correlator
  output logic        peak_clear,
  input  logic        fold_busy,

  // estimate
  output logic        peak_start,
  input  logic        peak_done,
  input  logic        detected,
  output logic [1:0]  iteration,

  // report
  output logic        record_valid,
  input  logic        record_ready,

  // unit clock enables
  output logic        fft_active,
  output logic        correlator_active,
  output logic        peak_active,
  output logic        cancel_active
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FORWARD,
    STATE_SEARCH,
    STATE_ESTIMATE,
    STATE_RECORD,
    STATE_CANCEL
  } state_t;

  state_t     state;
  logic [2:0] limit;
  logic       transform_done;          // the current hypothesis has left the engine

  logic       search_done;
  logic       last_iteration;

  assign search_done = transform_done && !fold_busy;
  assign last_iteration = ({1'b0, iteration} == limit - 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      limit <= 3'd1;
      threshold <= '0;
      recip <= '0;
      iteration <= '0;
      code <= '0;
      transform_done <= 1'b0;
      window_start <= 1'b0;
      fft_start_forward <= 1'b0;
      fft_start_hypothesis <= 1'b0;
      fft_start_cancel <= 1'b0;
      peak_clear <= 1'b0;
      peak_start <= 1'b0;
    end else begin
      window_start <= 1'b0;
      fft_start_forward <= 1'b0;
      fft_start_hypothesis <= 1'b0;
      fft_start_cancel <= 1'b0;
      peak_clear <= 1'b0;
      peak_start <= 1'b0;
      if (fft_done) begin
        transform_done <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (window_ready && enable) begin
            state <= STATE_FORWARD;
            window_start <= 1'b1;
            fft_start_forward <= 1'b1;
            threshold <= threshold_in;
            limit <= limit_in;
            recip <= recip_in;
          end
        end

        STATE_FORWARD: begin
          if (fft_done) begin
            state <= STATE_SEARCH;
            iteration <= '0;
            code <= '0;
            transform_done <= 1'b0;
            peak_clear <= 1'b1;
            fft_start_hypothesis <= 1'b1;
          end
        end

        // eight hypotheses, codes 0 to 7
        STATE_SEARCH: begin
          if (search_done) begin
            transform_done <= 1'b0;
            if (code == 3'd7) begin
              state <= STATE_ESTIMATE;
              peak_start <= 1'b1;
            end else begin
              code <= code + 3'd1;
              fft_start_hypothesis <= 1'b1;
            end
          end
        end

        STATE_ESTIMATE: begin
          if (peak_done) begin
            state <= detected ? STATE_RECORD : STATE_IDLE;
          end
        end

        // waits while the report FIFO is full
        STATE_RECORD: begin
          if (record_ready) begin
            if (last_iteration) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_CANCEL;
              fft_start_cancel <= 1'b1;
            end
          end
        end

        STATE_CANCEL: begin
          if (fft_done) begin
            state <= STATE_SEARCH;
            iteration <= iteration + 2'd1;
            code <= '0;
            transform_done <= 1'b0;
            peak_clear <= 1'b1;
            fft_start_hypothesis <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BUSY
  // The csr_clk side reads busy, so it is reset on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
    end else if (state == STATE_IDLE) begin
      busy <= window_ready && enable;
    end else if (state == STATE_ESTIMATE && peak_done && !detected) begin
      busy <= 1'b0;
    end else if (state == STATE_RECORD && record_ready && last_iteration) begin
      busy <= 1'b0;
    end
  end

  assign engine_idle = (state == STATE_IDLE);
  assign record_valid = (state == STATE_RECORD);
  assign fft_active = (state == STATE_FORWARD) || (state == STATE_SEARCH) || (state == STATE_CANCEL);
  assign correlator_active = (state == STATE_SEARCH);
  assign peak_active = (state == STATE_ESTIMATE);
  assign cancel_active = (state == STATE_CANCEL);

endmodule
