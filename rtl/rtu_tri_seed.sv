// Reciprocal seed x0 of the determinant, from a 256-entry table of 12-bit significands
module rtu_tri_seed (
  input  logic [31:0] det,
  output logic [31:0] seed
);

  // Entry i is floor((2^22 + 513 + 2i) / (2 * (513 + 2i))), which lies in 2050 to 4088, so its
  // leading one is implied and the table keeps the low 11 bits.
  function automatic logic [256*11-1:0] build_table();
    logic [256*11-1:0] entries;
    int unsigned divisor;
    int unsigned value;
    for (int i = 0; i < 256; i++) begin
      divisor = 513 + 2 * i;
      value = ((1 << 22) + divisor) / (2 * divisor);
      entries[i*11 +: 11] = value[10:0];
    end
    return entries;
  endfunction

  localparam logic [256*11-1:0] TABLE = build_table();

  logic [7:0]  exponent;
  logic [7:0]  index;
  logic [10:0] fraction;
  logic        in_range;

  assign exponent = det[30:23];
  // The index is forced to zero out of range, which also keeps synthesis from folding the
  // determinant register into the table.
  assign index = in_range ? det[22:15] : 8'd0;
  assign fraction = TABLE[index*11 +: 11];
  assign in_range = exponent != 8'd0 && exponent < 8'd253;
  assign seed = in_range ? {det[31], 8'd253 - exponent, fraction, 12'd0} : 32'd0;

endmodule
