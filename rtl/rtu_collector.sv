// Result collector of one row
// The dispatcher's calendar lets at most one result of the row, node or triangle, reach the tiles' outputs in a
// cycle, so the collector is an AND-OR select into one register rather than a queue. The selected slot also leaves
// unregistered, to address the stack bank read in the same cycle.
module rtu_collector import rtu_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic [ROW_TILES-1:0] node_valid,
  input  logic [ROW_TILES-1:0][7:0] node_tag,
  input  logic [ROW_TILES-1:0][2:0] node_count,
  input  logic [ROW_TILES-1:0][127:0] node_children,
  input  logic [ROW_TILES-1:0] tri_valid,
  input  logic [ROW_TILES-1:0][7:0] tri_tag,
  input  logic [ROW_TILES-1:0] tri_hit,
  input  logic [ROW_TILES-1:0][31:0] tri_t,
  input  logic [ROW_TILES-1:0][31:0] tri_u,
  input  logic [ROW_TILES-1:0][31:0] tri_v,
  input  logic [ROW_TILES-1:0][31:0] tri_prim,

  output logic arrive_any,
  output logic [6:0] arrive_slot,

  output logic result_valid,
  output logic result_kind,
  output logic [6:0] result_slot,
  output logic [2:0] result_count,
  output logic result_hit,
  output logic [127:0] result_payload
);

  // select
  logic any;
  logic kind;
  logic [6:0] slot;
  logic [2:0] count;
  logic hit;
  logic [127:0] payload;

  always_comb begin
    any = |node_valid || |tri_valid;
    kind = |tri_valid;
    slot = '0;
    count = '0;
    hit = 1'b0;
    payload = '0;
    for (int i = 0; i < ROW_TILES; i++) begin
      if (node_valid[i]) begin
        slot = slot | node_tag[i][6:0];
        count = count | node_count[i];
        payload = payload | node_children[i];
      end
      if (tri_valid[i]) begin
        slot = slot | tri_tag[i][6:0];
        hit = hit | tri_hit[i];
        payload = payload | {tri_v[i], tri_u[i], tri_prim[i], tri_t[i]};
      end
    end
  end

  assign arrive_any = any;
  assign arrive_slot = slot;

  // collector register
  always_ff @(posedge clk) begin
    if (!rst_n) result_valid <= 1'b0;
    else result_valid <= any;
  end

  always_ff @(posedge clk) begin
    if (any) begin
      result_kind <= kind;
      result_slot <= slot;
      result_count <= count;
      result_hit <= hit;
      result_payload <= payload;
    end
  end

  // the register is a queue of one entry: it overflows if two results meet
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({node_valid, tri_valid}));

endmodule
