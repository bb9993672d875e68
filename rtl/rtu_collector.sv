// Result collector of one row
// A row starts items at least two cycles apart, so at most one node result and at most one triangle result of
// the row reach the tiles' outputs in a cycle. A tile's result fields read zero while their valid is low, so
// the collector ORs the row's node buses into one register and its triangle buses into another, rather than
// queueing or selecting. Those arrival registers stand between the spine and the stack unit, as the partition
// budget assumes, and the stack bank read takes its slot from them. The result registers behind them hold the
// same result a cycle later, for the stack unit's merge, exactly as for a tile one cycle slower.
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

  output logic arrive_node,
  output logic arrive_tri,
  output logic arrive_hit,
  output logic [6:0] arrive_slot,

  output logic node_result_valid,
  output logic [6:0] node_result_slot,
  output logic [2:0] node_result_count,
  output logic [127:0] node_result_children,
  output logic tri_result_valid,
  output logic [6:0] tri_result_slot,
  output logic tri_result_hit,
  output logic [127:0] tri_result_payload
);

  // select
  logic node_any;
  logic tri_any;
  logic [6:0] node_slot;
  logic [6:0] tri_slot;
  logic [2:0] count;
  logic hit;
  logic [127:0] children;
  logic [127:0] payload;

  // The row's tiles stand west to east in index order, and the collector's registers at the row's west end.
  // Each result field is therefore merged in a chain from the east: stage i ORs tile i's field into the merge
  // of the tiles east of it. The stages are kept apart through synthesis, so that each can stand beside its
  // own tile; merged by one balanced tree, the first tile's result ran east to the tree and back west to its
  // register, the worst setup path of the layout.
  (* keep *) logic [ROW_TILES-1:0][6:0] node_slot_m;
  (* keep *) logic [ROW_TILES-1:0][6:0] tri_slot_m;
  (* keep *) logic [ROW_TILES-1:0][2:0] count_m;
  (* keep *) logic [ROW_TILES-1:0] hit_m;
  (* keep *) logic [ROW_TILES-1:0][127:0] children_m;
  (* keep *) logic [ROW_TILES-1:0][127:0] payload_m;

  always_comb begin
    node_any = |node_valid;
    tri_any = |tri_valid;
    node_slot_m[ROW_TILES-1] = node_tag[ROW_TILES-1][6:0];
    tri_slot_m[ROW_TILES-1] = tri_tag[ROW_TILES-1][6:0];
    count_m[ROW_TILES-1] = node_count[ROW_TILES-1];
    hit_m[ROW_TILES-1] = tri_hit[ROW_TILES-1];
    children_m[ROW_TILES-1] = node_children[ROW_TILES-1];
    payload_m[ROW_TILES-1] = {tri_v[ROW_TILES-1], tri_u[ROW_TILES-1], tri_prim[ROW_TILES-1], tri_t[ROW_TILES-1]};
    for (int i = ROW_TILES - 2; i >= 0; i--) begin
      node_slot_m[i] = node_slot_m[i+1] | node_tag[i][6:0];
      tri_slot_m[i] = tri_slot_m[i+1] | tri_tag[i][6:0];
      count_m[i] = count_m[i+1] | node_count[i];
      hit_m[i] = hit_m[i+1] | tri_hit[i];
      children_m[i] = children_m[i+1] | node_children[i];
      payload_m[i] = payload_m[i+1] | {tri_v[i], tri_u[i], tri_prim[i], tri_t[i]};
    end
    node_slot = node_slot_m[0];
    tri_slot = tri_slot_m[0];
    count = count_m[0];
    hit = hit_m[0];
    children = children_m[0];
    payload = payload_m[0];
  end

  // arrival registers
  // The result registers hold the wide fields inverted. Our flops have only an inverted output, so neither
  // copy needs an inverter per bit.
  logic node_arrive_q;
  logic tri_arrive_q;
  logic [6:0] node_slot_q;
  logic [6:0] tri_slot_q;
  logic [2:0] count_q;
  logic hit_q;
  logic [127:0] children_arrive_q;
  logic [127:0] payload_arrive_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_arrive_q <= 1'b0;
      tri_arrive_q <= 1'b0;
    end else begin
      node_arrive_q <= node_any;
      tri_arrive_q <= tri_any;
    end
  end

  always_ff @(posedge clk) begin
    if (node_any) begin
      node_slot_q <= node_slot;
      count_q <= count;
      children_arrive_q <= children;
    end
    if (tri_any) begin
      tri_slot_q <= tri_slot;
      hit_q <= hit;
      payload_arrive_q <= payload;
    end
  end

  // a node result always goes to the stack bank, a triangle result only when no node stands beside it
  assign arrive_node = node_arrive_q;
  assign arrive_tri = tri_arrive_q;
  assign arrive_hit = tri_arrive_q && hit_q;
  assign arrive_slot = node_arrive_q ? node_slot_q : tri_slot_q;

  // result registers
  logic [127:0] children_n_q;
  logic [127:0] payload_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_result_valid <= 1'b0;
      tri_result_valid <= 1'b0;
    end else begin
      node_result_valid <= node_arrive_q;
      tri_result_valid <= tri_arrive_q;
    end
  end

  always_ff @(posedge clk) begin
    if (node_arrive_q) begin
      node_result_slot <= node_slot_q;
      node_result_count <= count_q;
      children_n_q <= ~children_arrive_q;
    end
    if (tri_arrive_q) begin
      tri_result_slot <= tri_slot_q;
      tri_result_hit <= hit_q;
      payload_n_q <= ~payload_arrive_q;
    end
  end

  assign node_result_children = ~children_n_q;
  assign tri_result_payload = ~payload_n_q;

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // each register is a queue of one entry: it overflows if two results of its kind meet
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) $onehot0(node_valid));
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) $onehot0(tri_valid));

  // idle result buses read zero
  for (genvar i = 0; i < ROW_TILES; i++) begin : g_idle
    assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
      !node_valid[i] |-> node_tag[i] == '0 && node_count[i] == '0 && node_children[i] == '0);
    assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
      !tri_valid[i] |-> tri_tag[i] == '0 && !tri_hit[i] && tri_t[i] == '0 && tri_u[i] == '0 && tri_v[i] == '0
                         && tri_prim[i] == '0);
  end

endmodule
