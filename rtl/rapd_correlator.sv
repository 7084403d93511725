// Preamble product, correlation plane fold and running peak of one search.
module rapd_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // product of the Doppler-shifted spectrum and the conjugate preamble
  input  logic [31:0] product_x,             // {im, re}, ahead of E3
  input  logic [15:0] product_p,             // {Q, I}, ahead of E3
  output logic [31:0] product_y,             // of the point in E3

  // fold
  input  logic [2:0]  code,                  // hypothesis, static during its fold
  input  logic        peak_clear,
  input  logic        fold_valid,
  input  logic [8:0]  fold_lag,
  input  logic [31:0] fold_y,
  output logic        fold_busy,

  // plane pins
  output logic        plane_wr_en,
  output logic [8:0]  plane_wr_addr,
  output logic [31:0] plane_wr_data,
  output logic        plane_rd_en,
  output logic [8:0]  plane_rd_addr,
  input  logic [31:0] plane_rd_data,

  // peak
  output logic [28:0] peak_mag,
  output logic [8:0]  peak_lag,
  output logic [2:0]  peak_bin,
  output logic [15:0] peak_re,
  output logic [15:0] peak_im
);

  // PRODUCT TREES
  // re = Xr*Pr + Xi*Pi, im = Xi*Pr - Xr*Pi. The conjugate is formed here because an 8-bit
  // -128 has no 8-bit negation. Products and sums are taken modulo 2^25, which holds |sum| <= 2^23.
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [8:0]  p_re;
  logic signed [8:0]  p_im;

  assign x_re = product_x[15:0];
  assign x_im = product_x[31:16];
  assign p_re = {product_p[7], product_p[7:0]};
  assign p_im = {product_p[15], product_p[15:8]};

  logic [24:0] rr_sum;
  logic [24:0] rr_carry;
  logic [24:0] ii_sum;
  logic [24:0] ii_carry;
  logic [24:0] ir_sum;
  logic [24:0] ir_carry;
  logic [24:0] ri_sum;
  logic [24:0] ri_carry;

  rapd_booth_mul #(.AW(16), .BW(9)) u_mul_rr (
    .a     (x_re),
    .b     (p_re),
    .sum   (rr_sum),
    .carry (rr_carry)
  );

  rapd_booth_mul #(.AW(16), .BW(9)) u_mul_ii (
    .a     (x_im),
    .b     (p_im),
    .sum   (ii_sum),
    .carry (ii_carry)
  );

  rapd_booth_mul #(.AW(16), .BW(9)) u_mul_ir (
    .a     (x_im),
    .b     (p_re),
    .sum   (ir_sum),
    .carry (ir_carry)
  );

  rapd_booth_mul #(.AW(16), .BW(9)) u_mul_ri (
    .a     (x_re),
    .b     (p_im),
    .sum   (ri_sum),
    .carry (ri_carry)
  );

  // Imaginary part: the Xr*Pi pair enters inverted, and the +2 that completes its
  // negation is added with the rounding constant.
  logic [24:0] re_level1_sum;
  logic [24:0] re_level1_carry;
  logic [24:0] re_level2_sum;
  logic [24:0] re_level2_carry;
  logic [24:0] im_in2;
  logic [24:0] im_in3;
  logic [24:0] im_level1_sum;
  logic [24:0] im_level1_carry;
  logic [24:0] im_level2_sum;
  logic [24:0] im_level2_carry;

  assign re_level1_sum = rr_sum ^ rr_carry ^ ii_sum;
  assign re_level1_carry = {((rr_sum[23:0] & rr_carry[23:0]) | (rr_sum[23:0] & ii_sum[23:0])
                             | (rr_carry[23:0] & ii_sum[23:0])), 1'b0};
  assign re_level2_sum = re_level1_sum ^ re_level1_carry ^ ii_carry;
  assign re_level2_carry = {((re_level1_sum[23:0] & re_level1_carry[23:0])
                             | (re_level1_sum[23:0] & ii_carry[23:0])
                             | (re_level1_carry[23:0] & ii_carry[23:0])), 1'b0};

  assign im_in2 = ~ri_sum;
  assign im_in3 = ~ri_carry;
  assign im_level1_sum = ir_sum ^ ir_carry ^ im_in2;
  assign im_level1_carry = {((ir_sum[23:0] & ir_carry[23:0]) | (ir_sum[23:0] & im_in2[23:0])
                             | (ir_carry[23:0] & im_in2[23:0])), 1'b0};
  assign im_level2_sum = im_level1_sum ^ im_level1_carry ^ im_in3;
  assign im_level2_carry = {((im_level1_sum[23:0] & im_level1_carry[23:0])
                             | (im_level1_sum[23:0] & im_in3[23:0])
                             | (im_level1_carry[23:0] & im_in3[23:0])), 1'b0};

  logic [24:0] product_re_sum;
  logic [24:0] product_re_carry;
  logic [24:0] product_im_sum;
  logic [24:0] product_im_carry;

  always_ff @(posedge clk) begin
    product_re_sum <= re_level2_sum;
    product_re_carry <= re_level2_carry;
    product_im_sum <= im_level2_sum;
    product_im_carry <= im_level2_carry;
  end

  // PRODUCT ROUNDING
  localparam logic [24:0] RE_OFFSET = 25'd16;     // rounding 2^4
  localparam logic [24:0] IM_OFFSET = 25'd18;     // rounding 2^4, plus 2 for the negated pair

  logic [24:0] product_re_total;
  logic [24:0] product_im_total;
  logic [19:0] product_re_scaled;
  logic [19:0] product_im_scaled;
  logic [15:0] y_re;
  logic [15:0] y_im;

  assign product_re_total = product_re_sum + product_re_carry + RE_OFFSET;
  assign product_im_total = product_im_sum + product_im_carry + IM_OFFSET;
  assign product_re_scaled = product_re_total[24:5];
  assign product_im_scaled = product_im_total[24:5];

  always_comb begin
    if (product_re_scaled[19:15] != {5{product_re_scaled[19]}}) begin
      y_re = {product_re_scaled[19], {15{~product_re_scaled[19]}}};
    end else begin
      y_re = product_re_scaled[15:0];
    end
    if (product_im_scaled[19:15] != {5{product_im_scaled[19]}}) begin
      y_im = {product_im_scaled[19], {15{~product_im_scaled[19]}}};
    end else begin
      y_im = product_im_scaled[15:0];
    end
  end

  assign product_y = {y_im, y_re};

  // FOLD INPUT (F0)
  logic        valid_f0;
  logic [8:0]  lag_f0;
  logic [31:0] y_f0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_f0 <= 1'b0;
    end else begin
      valid_f0 <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    lag_f0 <= fold_lag;
    y_f0 <= fold_y;
  end

  // Hypothesis 0 writes the plane without reading it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      plane_rd_en <= 1'b0;
    end else begin
      plane_rd_en <= fold_valid && (code != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    plane_rd_addr <= fold_lag;
  end

  // MAGNITUDE SQUARES (F1)
  logic [31:0] re_square_sum;
  logic [31:0] re_square_carry;
  logic [31:0] im_square_sum;
  logic [31:0] im_square_carry;

  rapd_booth_mul #(.AW(16), .BW(16)) u_square_re (
    .a     (y_f0[15:0]),
    .b     (y_f0[15:0]),
    .sum   (re_square_sum),
    .carry (re_square_carry)
  );

  rapd_booth_mul #(.AW(16), .BW(16)) u_square_im (
    .a     (y_f0[31:16]),
    .b     (y_f0[31:16]),
    .sum   (im_square_sum),
    .carry (im_square_carry)
  );

  // The sum of squares is below 2^31, so the modulo 2^32 vectors add up exactly.
  logic [31:0] square_level1_sum;
  logic [31:0] square_level1_carry;
  logic [31:0] square_level2_sum;
  logic [31:0] square_level2_carry;

  assign square_level1_sum = re_square_sum ^ re_square_carry ^ im_square_sum;
  assign square_level1_carry = {((re_square_sum[30:0] & re_square_carry[30:0])
                                 | (re_square_sum[30:0] & im_square_sum[30:0])
                                 | (re_square_carry[30:0] & im_square_sum[30:0])), 1'b0};
  assign square_level2_sum = square_level1_sum ^ square_level1_carry ^ im_square_carry;
  assign square_level2_carry = {((square_level1_sum[30:0] & square_level1_carry[30:0])
                                 | (square_level1_sum[30:0] & im_square_carry[30:0])
                                 | (square_level1_carry[30:0] & im_square_carry[30:0])), 1'b0};

  logic        valid_f1;
  logic [8:0]  lag_f1;
  logic [31:0] y_f1;
  logic [31:0] square_sum_f1;
  logic [31:0] square_carry_f1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_f1 <= 1'b0;
    end else begin
      valid_f1 <= valid_f0;
    end
  end

  always_ff @(posedge clk) begin
    lag_f1 <= lag_f0;
    y_f1 <= y_f0;
    square_sum_f1 <= square_level2_sum;
    square_carry_f1 <= square_level2_carry;
  end

  // MAGNITUDE (F2)
  logic [31:0] square_total;
  logic        valid_f2;
  logic [8:0]  lag_f2;
  logic [31:0] y_f2;
  logic [28:0] mag_f2;

  assign square_total = square_sum_f1 + square_carry_f1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_f2 <= 1'b0;
    end else begin
      valid_f2 <= valid_f1;
    end
  end

  always_ff @(posedge clk) begin
    lag_f2 <= lag_f1;
    y_f2 <= y_f1;
    mag_f2 <= square_total[31:3];
  end

  // PLANE UPDATE (F3)
  // The plane word read for this lag left the macro at F2. Each lag is touched once per
  // hypothesis and hypotheses are far apart, so the read never meets a pending write.
  logic plane_better;

  assign plane_better = (code == 3'd0) || (mag_f2 > plane_rd_data[28:0]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      plane_wr_en <= 1'b0;
    end else begin
      plane_wr_en <= valid_f2 && plane_better;
    end
  end

  always_ff @(posedge clk) begin
    plane_wr_addr <= lag_f2;
    plane_wr_data <= {code, mag_f2};
  end

  // RUNNING PEAK
  // Lags 0 to 255 compete. An equal magnitude wins only within the same hypothesis at a lower lag.
  // The peak is the largest plane entry of those lags, so only a lag that raises its plane
  // entry can move it.
  logic peak_better;

  assign peak_better = valid_f2 && !lag_f2[8] && plane_better
                       && ((mag_f2 > peak_mag)
                           || (mag_f2 == peak_mag && code == peak_bin && lag_f2 < peak_lag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_mag <= '0;
      peak_lag <= '1;
      peak_bin <= '0;
    end else if (peak_clear) begin
      peak_mag <= '0;
      peak_lag <= '1;
      peak_bin <= '0;
    end else if (peak_better) begin
      peak_mag <= mag_f2;
      peak_lag <= lag_f2;
      peak_bin <= code;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_better) begin
      peak_re <= y_f2[15:0];
      peak_im <= y_f2[31:16];
    end
  end

  assign fold_busy = valid_f0 || valid_f1 || valid_f2;

  // READ AFTER WRITE
  // A lag read at F0 must not have a write pending from the three points ahead of it.
  always_ff @(posedge clk) begin
    if (rst_sync_n && valid_f0) begin
      assert (!(valid_f1 && lag_f1 == lag_f0));
      assert (!(valid_f2 && lag_f2 == lag_f0));
      assert (!(plane_wr_en && plane_wr_addr == lag_f0));
    end
  end

endmodule
