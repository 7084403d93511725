// Radix-2 decimation-in-frequency butterfly with a two-stage twiddle multiply.
module rapd_lane (
  input  logic        clk,
  input  logic [31:0] a,                // {im, re}, E3
  input  logic [31:0] b,
  input  logic [15:0] twiddle_re,       // E4
  input  logic [15:0] twiddle_im,
  output logic [31:0] sum,              // E6
  output logic [31:0] difference
);

  // ADD AND SUBTRACT
  // The halved sum of two 16-bit values always fits 16 bits, so it needs no saturation.
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re = b[15:0];
  assign b_im = b[31:16];
  assign sum_re = 18'(a_re) + 18'(b_re) + 18'sd1;
  assign sum_im = 18'(a_im) + 18'(b_im) + 18'sd1;

  logic [31:0]        sum_e4;
  logic signed [16:0] diff_re_e4;
  logic signed [16:0] diff_im_e4;

  always_ff @(posedge clk) begin
    sum_e4 <= {sum_im[16:1], sum_re[16:1]};
    diff_re_e4 <= 17'(a_re) - 17'(b_re);
    diff_im_e4 <= 17'(a_im) - 17'(b_im);
  end

  // TWIDDLE MULTIPLY
  logic [32:0] rr_sum;
  logic [32:0] rr_carry;
  logic [32:0] ii_sum;
  logic [32:0] ii_carry;
  logic [32:0] ri_sum;
  logic [32:0] ri_carry;
  logic [32:0] ir_sum;
  logic [32:0] ir_carry;

  rapd_booth_mul #(.AW(17), .BW(16)) u_mul_rr (
    .a     (diff_re_e4),
    .b     (twiddle_re),
    .sum   (rr_sum),
    .carry (rr_carry)
  );

  rapd_booth_mul #(.AW(17), .BW(16)) u_mul_ii (
    .a     (diff_im_e4),
    .b     (twiddle_im),
    .sum   (ii_sum),
    .carry (ii_carry)
  );

  rapd_booth_mul #(.AW(17), .BW(16)) u_mul_ri (
    .a     (diff_re_e4),
    .b     (twiddle_im),
    .sum   (ri_sum),
    .carry (ri_carry)
  );

  rapd_booth_mul #(.AW(17), .BW(16)) u_mul_ir (
    .a     (diff_im_e4),
    .b     (twiddle_re),
    .sum   (ir_sum),
    .carry (ir_carry)
  );

  // Real part rr - ii: the ii pair enters inverted, and the +2 that completes its
  // negation is added with the rounding constant. Every sum is taken modulo 2^33,
  // which holds the exact result because |d| < 2^16 and |w| < 2^15.
  logic [32:0] re_in0;
  logic [32:0] re_in1;
  logic [32:0] re_in2;
  logic [32:0] re_in3;
  logic [32:0] re_level1_sum;
  logic [32:0] re_level1_carry;
  logic [32:0] re_level2_sum;
  logic [32:0] re_level2_carry;
  logic [32:0] im_level1_sum;
  logic [32:0] im_level1_carry;
  logic [32:0] im_level2_sum;
  logic [32:0] im_level2_carry;

  assign re_in0 = rr_sum;
  assign re_in1 = rr_carry;
  assign re_in2 = ~ii_sum;
  assign re_in3 = ~ii_carry;

  assign re_level1_sum = re_in0 ^ re_in1 ^ re_in2;
  assign re_level1_carry = {((re_in0[31:0] & re_in1[31:0]) | (re_in0[31:0] & re_in2[31:0])
                             | (re_in1[31:0] & re_in2[31:0])), 1'b0};
  assign re_level2_sum = re_level1_sum ^ re_level1_carry ^ re_in3;
  assign re_level2_carry = {((re_level1_sum[31:0] & re_level1_carry[31:0])
                             | (re_level1_sum[31:0] & re_in3[31:0])
                             | (re_level1_carry[31:0] & re_in3[31:0])), 1'b0};

  assign im_level1_sum = ri_sum ^ ri_carry ^ ir_sum;
  assign im_level1_carry = {((ri_sum[31:0] & ri_carry[31:0]) | (ri_sum[31:0] & ir_sum[31:0])
                             | (ri_carry[31:0] & ir_sum[31:0])), 1'b0};
  assign im_level2_sum = im_level1_sum ^ im_level1_carry ^ ir_carry;
  assign im_level2_carry = {((im_level1_sum[31:0] & im_level1_carry[31:0])
                             | (im_level1_sum[31:0] & ir_carry[31:0])
                             | (im_level1_carry[31:0] & ir_carry[31:0])), 1'b0};

  logic [32:0] re_sum_e5;
  logic [32:0] re_carry_e5;
  logic [32:0] im_sum_e5;
  logic [32:0] im_carry_e5;
  logic [31:0] sum_e5;

  always_ff @(posedge clk) begin
    re_sum_e5 <= re_level2_sum;
    re_carry_e5 <= re_level2_carry;
    im_sum_e5 <= im_level2_sum;
    im_carry_e5 <= im_level2_carry;
    sum_e5 <= sum_e4;
  end

  // ROUND AND SATURATE
  localparam logic [32:0] RE_OFFSET = 33'd32770;  // rounding 2^15, plus 2 for the negated pair
  localparam logic [32:0] IM_OFFSET = 33'd32768;

  logic [32:0] re_total;
  logic [32:0] im_total;
  logic [16:0] re_scaled;
  logic [16:0] im_scaled;
  logic [15:0] re_out;
  logic [15:0] im_out;

  assign re_total = re_sum_e5 + re_carry_e5 + RE_OFFSET;
  assign im_total = im_sum_e5 + im_carry_e5 + IM_OFFSET;
  assign re_scaled = re_total[32:16];
  assign im_scaled = im_total[32:16];

  always_comb begin
    if (re_scaled[16] != re_scaled[15]) begin
      re_out = {re_scaled[16], {15{~re_scaled[16]}}};
    end else begin
      re_out = re_scaled[15:0];
    end
    if (im_scaled[16] != im_scaled[15]) begin
      im_out = {im_scaled[16], {15{~im_scaled[16]}}};
    end else begin
      im_out = im_scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_e5;
    difference <= {im_out, re_out};
  end

endmodule
