// Olivewood-RTU tile: input registers, node and triangle engines, output registers
module rtu_tile import rtu_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         work_valid,
  input  logic         work_last,
  input  logic         work_kind,
  input  logic [7:0]   work_tag,
  input  logic [511:0] work_data,
  input  logic [135:0] work_ray,
  output logic         node_valid,
  output logic [7:0]   node_tag,
  output logic [2:0]   node_count,
  output logic [127:0] node_children,
  output logic         tri_valid,
  output logic [7:0]   tri_tag,
  output logic         tri_hit,
  output logic [31:0]  tri_t,
  output logic [31:0]  tri_u,
  output logic [31:0]  tri_v,
  output logic [31:0]  tri_prim
);

  // The scan chains are stitched by the flow, so the RTL only ties off the ports.
  logic scan_unused;

  assign scan_unused = scan_en ^ scan_in;
  assign scan_out = 1'b0;

  // input stage
  logic         in_valid;
  logic         in_last;
  logic         in_kind;
  logic [7:0]   in_tag;
  logic [511:0] in_data;
  logic [135:0] in_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= work_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (work_valid) begin
      in_last <= work_last;
      in_kind <= work_kind;
      in_tag <= work_tag;
      in_data <= work_data;
      in_ray <= work_ray;
    end
  end

  // engines
  logic         node_res_valid;
  logic [7:0]   node_res_tag;
  logic [2:0]   node_res_count;
  logic [127:0] node_res_children;
  logic         tri_res_valid;
  logic [7:0]   tri_res_tag;
  logic         tri_res_hit;
  logic [31:0]  tri_res_t;
  logic [31:0]  tri_res_u;
  logic [31:0]  tri_res_v;
  logic [31:0]  tri_res_prim;

  rtu_node_engine u_node (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_kind      (in_kind),
    .in_tag       (in_tag),
    .in_data      (in_data),
    .in_ray       (in_ray),
    .res_valid    (node_res_valid),
    .res_tag      (node_res_tag),
    .res_count    (node_res_count),
    .res_children (node_res_children)
  );

  rtu_tri_engine u_tri (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_kind   (in_kind),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .in_ray    (in_ray),
    .res_valid (tri_res_valid),
    .res_tag   (tri_res_tag),
    .res_hit   (tri_res_hit),
    .res_t     (tri_res_t),
    .res_u     (tri_res_u),
    .res_v     (tri_res_v),
    .res_prim  (tri_res_prim)
  );

  // output stage
  // Result fields load zero in the cycle after a result and while in reset,
  // so the buses read zero whenever their valid is low.
  logic node_load;
  logic tri_load;

  assign node_load = node_res_valid || node_valid || !rst_n;
  assign tri_load = tri_res_valid || tri_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      tri_valid <= 1'b0;
    end else begin
      node_valid <= node_res_valid;
      tri_valid <= tri_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (node_load) begin
      node_tag <= {8{node_res_valid}} & node_res_tag;
      node_count <= {3{node_res_valid}} & node_res_count;
      node_children <= {128{node_res_valid}} & node_res_children;
    end
  end

  always_ff @(posedge clk) begin
    if (tri_load) begin
      tri_tag <= {8{tri_res_valid}} & tri_res_tag;
      tri_hit <= tri_res_valid && tri_res_hit;
      tri_t <= {32{tri_res_valid}} & tri_res_t;
      tri_u <= {32{tri_res_valid}} & tri_res_u;
      tri_v <= {32{tri_res_valid}} & tri_res_v;
      tri_prim <= {32{tri_res_valid}} & tri_res_prim;
    end
  end

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // contract checks
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
                   !(in_valid && in_last) || ($past(in_valid) && !$past(in_last) && ($past(in_kind) == in_kind)
                                              && ($past(in_tag) == in_tag)))
    else $error("beat 1 without beat 0");

endmodule
