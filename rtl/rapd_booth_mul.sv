// Signed radix-4 Booth multiplier with a Dadda tree, leaving the product in carry-save form.
module rapd_booth_mul #(
  parameter int AW = 16,
  parameter int BW = 16
) (
  input  logic signed [AW-1:0]    a,
  input  logic signed [BW-1:0]    b,
  output logic        [AW+BW-1:0] sum,
  output logic        [AW+BW-1:0] carry
);

  localparam int N = AW + BW;
  localparam int BWE = BW + BW % 2;      // b widened to an even count of bits
  localparam int ROWS = BWE / 2;
  localparam int MAX_LEVELS = 7;        // enough for columns up to 28 bits high
  localparam int FIELD = 6;
  localparam int PLAN_BITS = (MAX_LEVELS + 1) * N * 3 * FIELD;

  // SIGN CORRECTION
  // Each row is kept as an unsigned (AW+1)-bit value with its sign bit inverted, which adds
  // 2^AW at the row's weight. This constant takes all of those back at once.
  function automatic logic [N-1:0] sign_constant();
    logic [N-1:0] total;
    total = '0;
    for (int i = 0; i < ROWS; i++) begin
      total = total + (N'(1) << (AW + 2 * i));
    end
    return ~total + N'(1);
  endfunction

  localparam logic [N-1:0] SIGN_CONSTANT = sign_constant();

  // rows of the partial-product array that reach column c
  function automatic int first_row(input int c);
    return (c > AW) ? (c - AW + 1) / 2 : 0;
  endfunction

  function automatic int last_row(input int c);
    return (c / 2 < ROWS) ? c / 2 : ROWS - 1;
  endfunction

  function automatic int row_count(input int c);
    return (last_row(c) >= first_row(c)) ? last_row(c) - first_row(c) + 1 : 0;
  endfunction

  function automatic int has_negate(input int c);
    return (c % 2 == 0 && c / 2 < ROWS) ? 1 : 0;
  endfunction

  // DADDA PLAN
  // For every level and column: the height, then the full and half adders placed there.
  function automatic logic [PLAN_BITS-1:0] dadda_plan();
    logic [PLAN_BITS-1:0] plan;
    logic [N*FIELD-1:0] height;
    logic [N*FIELD-1:0] next_height;
    int tallest;
    int target;
    int carry_in;
    int total;
    int excess;
    int full;
    int half;
    int own;
    plan = '0;
    for (int c = 0; c < N; c++) begin
      height[c*FIELD +: FIELD] = FIELD'(row_count(c) + has_negate(c) + int'(SIGN_CONSTANT[c]));
    end
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      tallest = 0;
      for (int c = 0; c < N; c++) begin
        if (int'(height[c*FIELD +: FIELD]) > tallest) begin
          tallest = int'(height[c*FIELD +: FIELD]);
        end
      end
      target = 2;
      while ((target * 3) / 2 < tallest) begin
        target = (target * 3) / 2;
      end
      carry_in = 0;
      for (int c = 0; c < N; c++) begin
        own = int'(height[c*FIELD +: FIELD]);
        total = own + carry_in;
        full = 0;
        half = 0;
        if (tallest > 2 && total > target) begin
          excess = total - target;
          full = excess / 2;
          half = excess % 2;
          if (full > own / 3) begin
            full = own / 3;
          end
          if (own - 3 * full < 2 * half) begin
            half = 0;
          end
        end
        plan[((level * N + c) * 3 + 0) * FIELD +: FIELD] = FIELD'(own);
        plan[((level * N + c) * 3 + 1) * FIELD +: FIELD] = FIELD'(full);
        plan[((level * N + c) * 3 + 2) * FIELD +: FIELD] = FIELD'(half);
        next_height[c*FIELD +: FIELD] = FIELD'(own - 2 * full - half + carry_in);
        carry_in = full + half;
      end
      height = next_height;
    end
    return plan;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN = dadda_plan();

  function automatic int plan_height(input int level, input int c);
    return (c < 0 || c >= N) ? 0 : int'(PLAN[((level * N + c) * 3 + 0) * FIELD +: FIELD]);
  endfunction

  function automatic int plan_full(input int level, input int c);
    return (c < 0 || c >= N) ? 0 : int'(PLAN[((level * N + c) * 3 + 1) * FIELD +: FIELD]);
  endfunction

  function automatic int plan_half(input int level, input int c);
    return (c < 0 || c >= N) ? 0 : int'(PLAN[((level * N + c) * 3 + 2) * FIELD +: FIELD]);
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      for (int c = 0; c < N; c++) begin
        if (plan_height(level, c) > 2) begin
          levels = level + 1;
        end
      end
    end
    return levels;
  endfunction

  function automatic int tallest_column();
    int tallest;
    tallest = 2;
    for (int c = 0; c < N; c++) begin
      if (plan_height(0, c) > tallest) begin
        tallest = plan_height(0, c);
      end
    end
    return tallest;
  endfunction

  localparam int LEVELS = level_count();
  localparam int DEPTH = tallest_column();

  // BOOTH RECODING AND PARTIAL PRODUCTS
  logic [BWE:0] multiplier;              // b with a zero below bit 0
  logic [AW:0]  single;
  logic [AW:0]  double;

  if (BWE > BW) begin : widen
    assign multiplier = {b[BW-1], b, 1'b0};
  end else begin : keep
    assign multiplier = {b, 1'b0};
  end
  assign single = {a[AW-1], a};
  assign double = {a, 1'b0};

  for (genvar i = 0; i < ROWS; i++) begin : row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negate;
    logic [AW:0] partial;

    assign digit = multiplier[2*i +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign negate = digit[2];

    for (genvar j = 0; j <= AW; j++) begin : bit_select
      if (j == AW) begin : sign
        assign partial[j] = ~(((one & single[j]) | (two & double[j])) ^ negate);
      end else begin : magnitude
        assign partial[j] = ((one & single[j]) | (two & double[j])) ^ negate;
      end
    end
  end

  // REDUCTION TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    wire [DEPTH-1:0] column [N];

    for (genvar c = 0; c < N; c++) begin : col
      localparam int HEIGHT = plan_height(level, c);
      localparam int ROW_BITS = row_count(c);
      localparam int FIRST = first_row(c);
      localparam int NEGATE = has_negate(c);

      if (HEIGHT < DEPTH) begin : unused
        assign column[c][DEPTH-1:HEIGHT] = '0;
      end

      if (level == 0) begin : array
        for (genvar k = 0; k < ROW_BITS; k++) begin : partial_bit
          assign column[c][k] = row[FIRST + k].partial[c - 2 * (FIRST + k)];
        end
        if (NEGATE == 1) begin : negate_bit
          assign column[c][ROW_BITS] = row[c / 2].negate;
        end
        if (SIGN_CONSTANT[c]) begin : constant_bit
          assign column[c][ROW_BITS + NEGATE] = 1'b1;
        end
      end else begin : reduce
        localparam int PREVIOUS = plan_height(level - 1, c);
        localparam int FULL = plan_full(level - 1, c);
        localparam int HALF = plan_half(level - 1, c);
        localparam int USED = 3 * FULL + 2 * HALF;
        localparam int PASS = PREVIOUS - USED;
        localparam int NEXT_BASE = plan_height(level - 1, c + 1) - 2 * plan_full(level - 1, c + 1)
                                   - plan_half(level - 1, c + 1);

        for (genvar p = 0; p < PASS; p++) begin : pass
          assign column[c][p] = tree[level-1].column[c][USED + p];
        end

        // full adders, carries into column c+1
        for (genvar f = 0; f < FULL; f++) begin : full_adder
          wire x = tree[level-1].column[c][3*f];
          wire y = tree[level-1].column[c][3*f+1];
          wire z = tree[level-1].column[c][3*f+2];
          assign column[c][PASS + f] = x ^ y ^ z;
          if (c + 1 < N) begin : carry_out
            assign column[c+1][NEXT_BASE + f] = (x & y) | (x & z) | (y & z);
          end
        end

        // half adders, carries into column c+1
        for (genvar h = 0; h < HALF; h++) begin : half_adder
          wire x = tree[level-1].column[c][3*FULL + 2*h];
          wire y = tree[level-1].column[c][3*FULL + 2*h + 1];
          assign column[c][PASS + FULL + h] = x ^ y;
          if (c + 1 < N) begin : carry_out
            assign column[c+1][NEXT_BASE + plan_full(level - 1, c) + h] = x & y;
          end
        end
      end
    end
  end

  // CARRY-SAVE OUTPUT
  for (genvar c = 0; c < N; c++) begin : result
    assign sum[c] = tree[LEVELS].column[c][0];
    assign carry[c] = tree[LEVELS].column[c][1];
  end

endmodule
