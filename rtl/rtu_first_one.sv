// Index of the lowest set bit of a vector, found first among groups of 16 bits and then inside the group
module rtu_first_one #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic any,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP = 16;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [GROUPS-1:0] group_any;
  logic [GROUP_BITS-1:0] group_index;
  logic [GROUP-1:0] group_bits;
  logic [3:0] inner_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |bits[g*GROUP +: GROUP];
  end

  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) group_index = GROUP_BITS'(g);
    end
  end

  assign group_bits = bits[group_index*GROUP +: GROUP];

  always_comb begin
    inner_index = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (group_bits[i]) inner_index = 4'(i);
    end
  end

  assign any = |group_any;
  assign index = {group_index, inner_index};

endmodule
