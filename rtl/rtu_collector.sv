// Result collector of one row
// The dispatcher's calendar lets at most one result of the row, node or triangle, reach the tiles' outputs in a
// cycle, and a tile's result fields read zero while their valid is low, so the collector ORs the row's buses
// into one register rather than queueing or selecting. The slot also leaves unregistered, to address the
// stack bank read in the same cycle.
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
      slot = slot | node_tag[i][6:0] | tri_tag[i][6:0];
      count = count | node_count[i];
      hit = hit | tri_hit[i];
      payload = payload | node_children[i] | {tri_v[i], tri_u[i], tri_prim[i], tri_t[i]};
    end
  end

  assign arrive_any = any;
  assign arrive_slot = slot;

  // collector register
  // The payload is held inverted: our flops have only an inverted output, and the stack unit and the hit
  // write register then take it without an inverter per bit.
  logic [127:0] payload_n_q;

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
      payload_n_q <= ~payload;
    end
  end

  assign result_payload = ~payload_n_q;

  // the register is a queue of one entry: it overflows if two results meet
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({node_valid, tri_valid}));

  // idle result buses read zero
  for (genvar i = 0; i < ROW_TILES; i++) begin : g_idle
    assert property (@(posedge clk) disable iff (!rst_n)
      !node_valid[i] |-> node_tag[i] == '0 && node_count[i] == '0 && node_children[i] == '0);
    assert property (@(posedge clk) disable iff (!rst_n)
      !tri_valid[i] |-> tri_tag[i] == '0 && !tri_hit[i] && tri_t[i] == '0 && tri_u[i] == '0 && tri_v[i] == '0
                         && tri_prim[i] == '0);
  end

endmodule
