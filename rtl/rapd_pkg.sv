// Sizes and address helpers shared by the transform engine.
package rapd_pkg;

  localparam int DRAIN_CYCLES = 9;

  // bank of a position: {parity(a & 9'h155), parity(a)}
  function automatic logic [1:0] bank_of(input logic [8:0] position);
    return {^(position & 9'h155), ^position};
  endfunction

  // bank row of a position in a region (0 window, 1 workspace)
  function automatic logic [7:0] row_of(input logic region, input logic [8:0] position);
    return {region, position[8:2]};
  endfunction

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = value[8 - i];
    end
    return result;
  endfunction

endpackage
