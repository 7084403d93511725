// Subtracts the reconstructed preamble of a detected packet from the window spectrum, one point a cycle.
module rapd_cancel (
  input  logic               clk,
  input  logic signed [23:0] gain_re,
  input  logic signed [23:0] gain_im,
  input  logic               in_valid,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [7:0]  p_re,
  input  logic signed [7:0]  p_im,
  input  logic signed [15:0] tw_re,
  input  logic signed [15:0] tw_im,
  output logic               out_valid,
  output logic signed [15:0] xo_re,
  output logic signed [15:0] xo_im
);

  // Edges from in_valid to out_valid; the engine keeps a copy of this value.
  localparam int CANCEL_LATENCY = 4;

  localparam int GAIN_WIDTH = 33;        // G*P sums reach 2^31 plus rounding
  localparam int TERM_WIDTH = 35;        // T1*W sums with X<<15 reach 2^34

  // VALID PIPELINE
  // The unit has no reset port. The pipeline empties four edges after in_valid falls, and the
  // engine holds in_valid low in reset.
  logic [CANCEL_LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    valid <= {valid[CANCEL_LATENCY-2:0], in_valid};
  end

  assign out_valid = valid[CANCEL_LATENCY-1];

  // STAGE 1: G*P TO CARRY-SAVE
  logic signed [24:0]           gain_wide_re;
  logic signed [24:0]           gain_wide_im;
  logic        [GAIN_WIDTH-1:0] gp_rr_sum;
  logic        [GAIN_WIDTH-1:0] gp_rr_carry;
  logic        [GAIN_WIDTH-1:0] gp_ii_sum;
  logic        [GAIN_WIDTH-1:0] gp_ii_carry;
  logic        [GAIN_WIDTH-1:0] gp_ri_sum;
  logic        [GAIN_WIDTH-1:0] gp_ri_carry;
  logic        [GAIN_WIDTH-1:0] gp_ir_sum;
  logic        [GAIN_WIDTH-1:0] gp_ir_carry;

  assign gain_wide_re = {gain_re[23], gain_re};
  assign gain_wide_im = {gain_im[23], gain_im};

  rapd_booth_mul #(.AW(25), .BW(8)) u_gp_rr (
    .a     (gain_wide_re),
    .b     (p_re),
    .sum   (gp_rr_sum),
    .carry (gp_rr_carry)
  );

  rapd_booth_mul #(.AW(25), .BW(8)) u_gp_ii (
    .a     (gain_wide_im),
    .b     (p_im),
    .sum   (gp_ii_sum),
    .carry (gp_ii_carry)
  );

  rapd_booth_mul #(.AW(25), .BW(8)) u_gp_ri (
    .a     (gain_wide_re),
    .b     (p_im),
    .sum   (gp_ri_sum),
    .carry (gp_ri_carry)
  );

  rapd_booth_mul #(.AW(25), .BW(8)) u_gp_ir (
    .a     (gain_wide_im),
    .b     (p_re),
    .sum   (gp_ir_sum),
    .carry (gp_ir_carry)
  );

  // 4:2 compression of each part
  // The real part subtracts Gi*Pi as its inverted sum and carry plus two. Each of the two
  // ones goes into the empty low bit of a shifted carry row.
  logic [GAIN_WIDTH-1:0] gp_re_sum;
  logic [GAIN_WIDTH-1:0] gp_re_major;
  logic [GAIN_WIDTH-1:0] gp_re_major_final;
  logic [GAIN_WIDTH-1:0] gp_re_carry;
  logic [GAIN_WIDTH-1:0] gp_re_sum_final;
  logic [GAIN_WIDTH-1:0] gp_re_carry_final;
  logic [GAIN_WIDTH-1:0] gp_im_sum;
  logic [GAIN_WIDTH-1:0] gp_im_major;
  logic [GAIN_WIDTH-1:0] gp_im_major_final;
  logic [GAIN_WIDTH-1:0] gp_im_carry;
  logic [GAIN_WIDTH-1:0] gp_im_sum_final;
  logic [GAIN_WIDTH-1:0] gp_im_carry_final;

  assign gp_re_sum = gp_rr_sum ^ gp_rr_carry ^ ~gp_ii_sum;
  assign gp_re_major = (gp_rr_sum & gp_rr_carry) | (gp_rr_sum & ~gp_ii_sum) | (gp_rr_carry & ~gp_ii_sum);
  assign gp_re_carry = {gp_re_major[GAIN_WIDTH-2:0], 1'b1};
  assign gp_re_sum_final = gp_re_sum ^ gp_re_carry ^ ~gp_ii_carry;
  assign gp_re_major_final = (gp_re_sum & gp_re_carry) | (gp_re_sum & ~gp_ii_carry) | (gp_re_carry & ~gp_ii_carry);
  assign gp_re_carry_final = {gp_re_major_final[GAIN_WIDTH-2:0], 1'b1};

  assign gp_im_sum = gp_ri_sum ^ gp_ri_carry ^ gp_ir_sum;
  assign gp_im_major = (gp_ri_sum & gp_ri_carry) | (gp_ri_sum & gp_ir_sum) | (gp_ri_carry & gp_ir_sum);
  assign gp_im_carry = {gp_im_major[GAIN_WIDTH-2:0], 1'b0};
  assign gp_im_sum_final = gp_im_sum ^ gp_im_carry ^ gp_ir_carry;
  assign gp_im_major_final = (gp_im_sum & gp_im_carry) | (gp_im_sum & gp_ir_carry) | (gp_im_carry & gp_ir_carry);
  assign gp_im_carry_final = {gp_im_major_final[GAIN_WIDTH-2:0], 1'b0};

  logic [GAIN_WIDTH-1:0] gp_re_sum_q;
  logic [GAIN_WIDTH-1:0] gp_re_carry_q;
  logic [GAIN_WIDTH-1:0] gp_im_sum_q;
  logic [GAIN_WIDTH-1:0] gp_im_carry_q;
  logic signed [15:0]    tw_re_q1;
  logic signed [15:0]    tw_im_q1;
  logic signed [15:0]    x_re_q1;
  logic signed [15:0]    x_im_q1;

  always_ff @(posedge clk) begin
    gp_re_sum_q <= gp_re_sum_final;
    gp_re_carry_q <= gp_re_carry_final;
    gp_im_sum_q <= gp_im_sum_final;
    gp_im_carry_q <= gp_im_carry_final;
    tw_re_q1 <= tw_re;
    tw_im_q1 <= tw_im;
    x_re_q1 <= x_re;
    x_im_q1 <= x_im;
  end

  // STAGE 2: T1 = SAT18(RND(G*P, 8))
  logic [GAIN_WIDTH-1:0] gp_re_rounded;
  logic [GAIN_WIDTH-1:0] gp_im_rounded;
  logic signed [24:0]    gp_re_scaled;
  logic signed [24:0]    gp_im_scaled;
  logic signed [17:0]    t1_re;
  logic signed [17:0]    t1_im;

  assign gp_re_rounded = gp_re_sum_q + gp_re_carry_q + GAIN_WIDTH'(128);
  assign gp_im_rounded = gp_im_sum_q + gp_im_carry_q + GAIN_WIDTH'(128);
  assign gp_re_scaled = gp_re_rounded[GAIN_WIDTH-1:8];
  assign gp_im_scaled = gp_im_rounded[GAIN_WIDTH-1:8];

  always_comb begin
    if (gp_re_scaled > 25'sd131071) begin
      t1_re = 18'sd131071;
    end else if (gp_re_scaled < -25'sd131072) begin
      t1_re = -18'sd131072;
    end else begin
      t1_re = gp_re_scaled[17:0];
    end
    if (gp_im_scaled > 25'sd131071) begin
      t1_im = 18'sd131071;
    end else if (gp_im_scaled < -25'sd131072) begin
      t1_im = -18'sd131072;
    end else begin
      t1_im = gp_im_scaled[17:0];
    end
  end

  logic signed [17:0] t1_re_q;
  logic signed [17:0] t1_im_q;
  logic signed [15:0] tw_re_q2;
  logic signed [15:0] tw_im_q2;
  logic signed [15:0] x_re_q2;
  logic signed [15:0] x_im_q2;

  always_ff @(posedge clk) begin
    t1_re_q <= t1_re;
    t1_im_q <= t1_im;
    tw_re_q2 <= tw_re_q1;
    tw_im_q2 <= tw_im_q1;
    x_re_q2 <= x_re_q1;
    x_im_q2 <= x_im_q1;
  end

  // STAGE 3: T1*W TO CARRY-SAVE
  logic signed [18:0]           t1_wide_re;
  logic signed [18:0]           t1_wide_im;
  logic        [TERM_WIDTH-1:0] tw_rr_sum;
  logic        [TERM_WIDTH-1:0] tw_rr_carry;
  logic        [TERM_WIDTH-1:0] tw_ii_sum;
  logic        [TERM_WIDTH-1:0] tw_ii_carry;
  logic        [TERM_WIDTH-1:0] tw_ri_sum;
  logic        [TERM_WIDTH-1:0] tw_ri_carry;
  logic        [TERM_WIDTH-1:0] tw_ir_sum;
  logic        [TERM_WIDTH-1:0] tw_ir_carry;

  assign t1_wide_re = {t1_re_q[17], t1_re_q};
  assign t1_wide_im = {t1_im_q[17], t1_im_q};

  rapd_booth_mul #(.AW(19), .BW(16)) u_tw_rr (
    .a     (t1_wide_re),
    .b     (tw_re_q2),
    .sum   (tw_rr_sum),
    .carry (tw_rr_carry)
  );

  rapd_booth_mul #(.AW(19), .BW(16)) u_tw_ii (
    .a     (t1_wide_im),
    .b     (tw_im_q2),
    .sum   (tw_ii_sum),
    .carry (tw_ii_carry)
  );

  rapd_booth_mul #(.AW(19), .BW(16)) u_tw_ri (
    .a     (t1_wide_re),
    .b     (tw_im_q2),
    .sum   (tw_ri_sum),
    .carry (tw_ri_carry)
  );

  rapd_booth_mul #(.AW(19), .BW(16)) u_tw_ir (
    .a     (t1_wide_im),
    .b     (tw_re_q2),
    .sum   (tw_ir_sum),
    .carry (tw_ir_carry)
  );

  // 4:2 compression, as in stage 1
  logic [TERM_WIDTH-1:0] tw_re_sum;
  logic [TERM_WIDTH-1:0] tw_re_major;
  logic [TERM_WIDTH-1:0] tw_re_major_final;
  logic [TERM_WIDTH-1:0] tw_re_carry;
  logic [TERM_WIDTH-1:0] tw_re_sum_final;
  logic [TERM_WIDTH-1:0] tw_re_carry_final;
  logic [TERM_WIDTH-1:0] tw_im_sum;
  logic [TERM_WIDTH-1:0] tw_im_major;
  logic [TERM_WIDTH-1:0] tw_im_major_final;
  logic [TERM_WIDTH-1:0] tw_im_carry;
  logic [TERM_WIDTH-1:0] tw_im_sum_final;
  logic [TERM_WIDTH-1:0] tw_im_carry_final;

  assign tw_re_sum = tw_rr_sum ^ tw_rr_carry ^ ~tw_ii_sum;
  assign tw_re_major = (tw_rr_sum & tw_rr_carry) | (tw_rr_sum & ~tw_ii_sum) | (tw_rr_carry & ~tw_ii_sum);
  assign tw_re_carry = {tw_re_major[TERM_WIDTH-2:0], 1'b1};
  assign tw_re_sum_final = tw_re_sum ^ tw_re_carry ^ ~tw_ii_carry;
  assign tw_re_major_final = (tw_re_sum & tw_re_carry) | (tw_re_sum & ~tw_ii_carry) | (tw_re_carry & ~tw_ii_carry);
  assign tw_re_carry_final = {tw_re_major_final[TERM_WIDTH-2:0], 1'b1};

  assign tw_im_sum = tw_ri_sum ^ tw_ri_carry ^ tw_ir_sum;
  assign tw_im_major = (tw_ri_sum & tw_ri_carry) | (tw_ri_sum & tw_ir_sum) | (tw_ri_carry & tw_ir_sum);
  assign tw_im_carry = {tw_im_major[TERM_WIDTH-2:0], 1'b0};
  assign tw_im_sum_final = tw_im_sum ^ tw_im_carry ^ tw_ir_carry;
  assign tw_im_major_final = (tw_im_sum & tw_im_carry) | (tw_im_sum & tw_ir_carry) | (tw_im_carry & tw_ir_carry);
  assign tw_im_carry_final = {tw_im_major_final[TERM_WIDTH-2:0], 1'b0};

  logic [TERM_WIDTH-1:0] tw_re_sum_q;
  logic [TERM_WIDTH-1:0] tw_re_carry_q;
  logic [TERM_WIDTH-1:0] tw_im_sum_q;
  logic [TERM_WIDTH-1:0] tw_im_carry_q;
  logic signed [15:0]    x_re_q3;
  logic signed [15:0]    x_im_q3;

  always_ff @(posedge clk) begin
    tw_re_sum_q <= tw_re_sum_final;
    tw_re_carry_q <= tw_re_carry_final;
    tw_im_sum_q <= tw_im_sum_final;
    tw_im_carry_q <= tw_im_carry_final;
    x_re_q3 <= x_re_q2;
    x_im_q3 <= x_im_q2;
  end

  // STAGE 4: X' = SAT16(X - RND(T1*W, 15))
  // X - floor((V + 2^14) / 2^15) equals floor((X*2^15 - V + 2^14 - 1) / 2^15), and -V is the
  // inverted carry-save pair plus two, so one adder gives the difference.
  logic [TERM_WIDTH-1:0] re_numerator;
  logic [TERM_WIDTH-1:0] im_numerator;
  logic signed [19:0]    re_difference;
  logic signed [19:0]    im_difference;
  logic signed [15:0]    re_result;
  logic signed [15:0]    im_result;

  assign re_numerator = {{4{x_re_q3[15]}}, x_re_q3, 15'd0} + ~tw_re_sum_q + ~tw_re_carry_q
                        + TERM_WIDTH'(16385);
  assign im_numerator = {{4{x_im_q3[15]}}, x_im_q3, 15'd0} + ~tw_im_sum_q + ~tw_im_carry_q
                        + TERM_WIDTH'(16385);
  assign re_difference = re_numerator[TERM_WIDTH-1:15];
  assign im_difference = im_numerator[TERM_WIDTH-1:15];

  always_comb begin
    if (re_difference > 20'sd32767) begin
      re_result = 16'sd32767;
    end else if (re_difference < -20'sd32768) begin
      re_result = -16'sd32768;
    end else begin
      re_result = re_difference[15:0];
    end
    if (im_difference > 20'sd32767) begin
      im_result = 16'sd32767;
    end else if (im_difference < -20'sd32768) begin
      im_result = -16'sd32768;
    end else begin
      im_result = im_difference[15:0];
    end
  end

  always_ff @(posedge clk) begin
    xo_re <= re_result;
    xo_im <= im_result;
  end

endmodule
