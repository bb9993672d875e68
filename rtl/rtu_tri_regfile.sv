// Triangle engine register file, one write port and three read ports over two contexts
module rtu_tri_regfile #(
  parameter int ENTRIES = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic                  write_context,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [31:0]           write_data,
  input  logic                  read_context,
  input  logic [INDEX_BITS-1:0] read_index_a,
  input  logic [INDEX_BITS-1:0] read_index_b,
  input  logic [INDEX_BITS-1:0] read_index_c,
  output logic [31:0]           read_a,
  output logic [31:0]           read_b,
  output logic [31:0]           read_c
);

  logic [31:0] entry [2][ENTRIES];

  // storage, one enable per entry
  for (genvar context_id = 0; context_id < 2; context_id++) begin : g_context
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic enable;
      assign enable = write_enable && write_context == context_id && write_index == i;
      always_ff @(posedge clk) begin
        if (enable) entry[context_id][i] <= write_data;
      end
    end
  end

  // read ports
  assign read_a = entry[read_context][read_index_a];
  assign read_b = entry[read_context][read_index_b];
  assign read_c = entry[read_context][read_index_c];

endmodule
