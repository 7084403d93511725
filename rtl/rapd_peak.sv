// Estimate of a detected peak: gain, amplitude and phase by CORDIC, and its detection record.
module rapd_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [28:0]        peak_mag,
  input  logic [8:0]         peak_lag,
  input  logic [2:0]         peak_bin,
  input  logic signed [15:0] peak_re,
  input  logic signed [15:0] peak_im,
  input  logic [28:0]        threshold,
  input  logic [15:0]        recip,
  input  logic [1:0]         iteration,
  input  logic [15:0]        window_number,
  output logic               done,
  output logic               detected,
  output logic signed [23:0] gain_re,
  output logic signed [23:0] gain_im,
  output logic [63:0]        record
);

  localparam int PRODUCT_WIDTH = 42;
  localparam int CORDIC_WIDTH = 26;
  localparam logic signed [15:0] CORDIC_SCALE = 16'sd19898;   // 0.607253 in Q15

  // SCHEDULE
  // step counts the cycles from start; done follows the amplitude step.
  localparam logic [4:0] STEP_GAIN_RE = 5'd1;       // multiply y_re * R
  localparam logic [4:0] STEP_GAIN_IM = 5'd2;       // multiply y_im * R, round G re
  localparam logic [4:0] STEP_GAIN_END = 5'd3;      // round G im
  localparam logic [4:0] STEP_PREROTATE = 5'd4;
  localparam logic [4:0] STEP_CORDIC_END = 5'd18;   // last of 14 CORDIC steps
  localparam logic [4:0] STEP_SCALE = 5'd19;        // multiply x * 0.607253
  localparam logic [4:0] STEP_AMPLITUDE = 5'd20;    // round and saturate

  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= (step == STEP_AMPLITUDE);
      if (start) begin
        step <= STEP_GAIN_RE;
      end else if (step == STEP_AMPLITUDE) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + 5'd1;
      end
    end
  end

  // PEAK CAPTURE
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [15:0]        recip_q;
  logic [8:0]         lag_q;
  logic [2:0]         bin_q;
  logic [1:0]         iteration_q;
  logic [15:0]        window_q;

  always_ff @(posedge clk) begin
    if (start) begin
      y_re <= peak_re;
      y_im <= peak_im;
      recip_q <= recip;
      lag_q <= peak_lag;
      bin_q <= peak_bin;
      iteration_q <= iteration;
      window_q <= window_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 1'b0;
    end else if (start) begin
      detected <= (peak_mag > threshold);
    end
  end

  // SHARED MULTIPLIER
  // One multiplier takes y_re * R, y_im * R and then x * 0.607253 in turn.
  logic signed [CORDIC_WIDTH-1:0]  x;
  logic signed [CORDIC_WIDTH-1:0]  multiplicand;
  logic signed [15:0]              multiplier;
  logic        [PRODUCT_WIDTH-1:0] product_sum;
  logic        [PRODUCT_WIDTH-1:0] product_carry;

  always_comb begin
    if (step == STEP_SCALE) begin
      multiplicand = x;
      multiplier = CORDIC_SCALE;
    end else if (step == STEP_GAIN_IM) begin
      multiplicand = {10'd0, recip_q};
      multiplier = y_im;
    end else begin
      multiplicand = {10'd0, recip_q};
      multiplier = y_re;
    end
  end

  rapd_booth_mul #(.AW(CORDIC_WIDTH), .BW(16)) u_mul (
    .a     (multiplicand),
    .b     (multiplier),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [PRODUCT_WIDTH-1:0] product_sum_q;
  logic [PRODUCT_WIDTH-1:0] product_carry_q;

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // ROUNDING ADDER
  // G takes the round bit at 2^7, the amplitude at 2^18.
  logic [PRODUCT_WIDTH-1:0] round_bit;
  logic [PRODUCT_WIDTH-1:0] rounded;

  assign round_bit = (step == STEP_AMPLITUDE) ? PRODUCT_WIDTH'(1 << 18) : PRODUCT_WIDTH'(1 << 7);
  assign rounded = product_sum_q + product_carry_q + round_bit;

  // GAIN
  // |y * R| stays below 2^31 for 16-bit y and R, so the rounded gain always fits 24 bits
  // and its saturation never acts.
  always_ff @(posedge clk) begin
    if (step == STEP_GAIN_IM) begin
      gain_re <= rounded[31:8];
    end
    if (step == STEP_GAIN_END) begin
      gain_im <= rounded[31:8];
    end
  end

  // CORDIC
  // The step number and the active flag have registers of their own, so that the shifters and
  // adders see no decode of step.
  logic signed [CORDIC_WIDTH-1:0] y;
  logic        [15:0]             z;
  logic                           cordic_active;
  logic        [3:0]              cordic_index;
  logic signed [CORDIC_WIDTH-1:0] x_shifted;
  logic signed [CORDIC_WIDTH-1:0] y_shifted;
  logic        [15:0]             angle;
  logic signed [CORDIC_WIDTH-1:0] gain_wide_re;
  logic signed [CORDIC_WIDTH-1:0] gain_wide_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_active <= 1'b0;
      cordic_index <= '0;
    end else begin
      cordic_active <= (step >= STEP_PREROTATE && step < STEP_CORDIC_END);
      if (cordic_active) begin
        cordic_index <= cordic_index + 4'd1;
      end else begin
        cordic_index <= '0;
      end
    end
  end

  assign x_shifted = x >>> cordic_index;
  assign y_shifted = y >>> cordic_index;
  assign gain_wide_re = CORDIC_WIDTH'(gain_re);
  assign gain_wide_im = CORDIC_WIDTH'(gain_im);

  // atan(2^-i) in units of pi/32768
  always_comb begin
    case (cordic_index)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // A negative real part is turned by pi first, so the vector starts in the right half plane.
  always_ff @(posedge clk) begin
    if (step == STEP_PREROTATE) begin
      if (gain_re < 0) begin
        x <= -gain_wide_re;
        y <= -gain_wide_im;
        z <= 16'h8000;
      end else begin
        x <= gain_wide_re;
        y <= gain_wide_im;
        z <= 16'h0000;
      end
    end else if (cordic_active) begin
      if (y < 0) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end
    end
  end

  // AMPLITUDE
  // x is never negative after the vectoring, so only the upper limit of 65535 applies.
  logic [15:0] amplitude;

  always_ff @(posedge clk) begin
    if (step == STEP_AMPLITUDE) begin
      if (rounded[PRODUCT_WIDTH-1:35] != '0) begin
        amplitude <= 16'hffff;
      end else begin
        amplitude <= rounded[34:19];
      end
    end
  end

  // RECORD
  assign record = {window_q, amplitude, z, 2'b00, iteration_q, bin_q, lag_q};

endmodule
