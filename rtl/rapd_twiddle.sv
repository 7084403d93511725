// Twiddle factors of the 512-point transform, folded from a quarter-wave table.
module rapd_twiddle (
  input  logic               clk,
  input  logic [8:0]         index,
  input  logic               inverse,
  output logic signed [15:0] re,
  output logic signed [15:0] im
);

  // QUARTER-WAVE LOOKUP
  logic [1:0]  quadrant;
  logic [6:0]  offset;
  logic [7:0]  mirror;
  logic [14:0] cosine;                   // cos of the angle within the quadrant
  logic [14:0] sine;                     // sin of the same angle, as cos(pi/2 - angle)

  assign quadrant = index[8:7];
  assign offset = index[6:0];
  assign mirror = 8'd128 - {1'b0, offset};

  rapd_twiddle_rom u_cosine (
    .index ({1'b0, offset}),
    .value (cosine)
  );

  rapd_twiddle_rom u_sine (
    .index (mirror),
    .value (sine)
  );

  // QUADRANT FOLDING
  // Quadrants 1 and 3 swap cosine and sine. The real part is negative in quadrants 1 and 2,
  // and the sine in quadrants 2 and 3. The forward twiddle takes minus the sine.
  logic [15:0] re_magnitude;
  logic [15:0] im_magnitude;
  logic        re_negative;
  logic        im_negative;

  assign re_magnitude = {1'b0, quadrant[0] ? sine : cosine};
  assign im_magnitude = {1'b0, quadrant[0] ? cosine : sine};
  assign re_negative = quadrant[1] ^ quadrant[0];
  assign im_negative = ~quadrant[1] ^ inverse;

  always_ff @(posedge clk) begin
    re <= re_negative ? -re_magnitude : re_magnitude;
    im <= im_negative ? -im_magnitude : im_magnitude;
  end

endmodule
