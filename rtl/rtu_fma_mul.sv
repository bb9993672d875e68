// 24x24 significand multiplier, reduced to a carry-save pair
module rtu_fma_mul (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // Every row is non-negative and the pair sums to the exact product, so no carry out of bit 47 can occur.
  localparam int ROWS = 24;
  localparam int LEVELS = 7;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  logic [47:0] tree [LEVELS+1][ROWS];

  // partial products
  for (genvar j = 0; j < ROWS; j++) begin : g_row
    assign tree[0][j] = multiplier[j] ? {24'b0, multiplicand} << j : 48'b0;
  end

  // carry-save levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_at(l);
    localparam int G = N / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
    end
    for (genvar r = 3 * G; r < N; r++) begin : g_pass
      assign tree[l+1][r-G] = tree[l][r];
    end
    for (genvar r = rows_at(l + 1); r < ROWS; r++) begin : g_unused
      assign tree[l+1][r] = 48'b0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
