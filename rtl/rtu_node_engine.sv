// Node engine: slab test of the four children of a node against one ray
//
// The engine runs a fixed schedule counted from the cycle in which beat 0 of a
// node stands on the input registers (step 1). The setup unit forms the
// per-axis terms in steps 1 to 12, the two plane evaluators take one child and
// axis a cycle, x first, issuing in steps 3 to 14, and the sort unit collects
// the distances in steps 14 to 25, tests in step 26 and places the result in
// step 27, which the tile registers. Every register of a node is read within
// the 12 cycles after it is written, so a node can follow every NODE_INTERVAL
// cycles.
module rtu_node_engine import rtu_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_kind,
  input  logic [7:0]   in_tag,
  input  logic [511:0] in_data,
  input  logic [135:0] in_ray,
  output logic         res_valid,
  output logic [7:0]   res_tag,
  output logic [2:0]   res_count,
  output logic [127:0] res_children
);

  // schedule
  logic        node_beat0;
  logic [27:2] step;

  assign node_beat0 = in_valid && !in_last && (in_kind == KIND_NODE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[26:2], node_beat0};
    end
  end

  // beat 0 fields
  // The y reciprocal straddles the two sideband halves.
  logic [31:0]  frame_y;
  logic [31:0]  frame_z;
  logic [7:0]   scale_y;
  logic [7:0]   scale_z;
  logic [127:0] children;
  logic [383:0] boxes;
  logic [31:0]  origin_y;
  logic [31:0]  origin_z;
  logic [31:0]  rcp_x;
  logic [31:0]  rcp_y;
  logic [31:0]  rcp_z;
  logic [7:0]   tag;

  always_ff @(posedge clk) begin
    if (node_beat0) begin
      frame_y <= in_data[63:32];
      frame_z <= in_data[95:64];
      scale_y <= in_data[111:104];
      scale_z <= in_data[119:112];
      children <= in_data[255:128];
      boxes[255:0] <= in_data[511:256];
      origin_y <= in_ray[63:32];
      origin_z <= in_ray[95:64];
      rcp_x <= in_ray[127:96];
      rcp_y[7:0] <= in_ray[135:128];
      tag <= in_tag;
    end
  end

  // beat 1 fields
  // tmin and tmax are kept as order keys, with denormals and -0 read as +0.
  logic [31:0] ray_tmin;
  logic [31:0] ray_tmax;
  logic [31:0] tmin_key;
  logic [31:0] tmax_key;
  logic [11:0] ray_time;

  assign ray_tmin = in_ray[87:56];
  assign ray_tmax = in_ray[119:88];

  always_ff @(posedge clk) begin
    if (step[2]) begin
      boxes[383:256] <= in_data[127:0];
      rcp_y[31:8] <= in_ray[23:0];
      rcp_z <= in_ray[55:24];
      tmin_key <= (ray_tmin[30:23] == 8'd0) ? 32'h8000_0000 : (ray_tmin[31] ? ~ray_tmin : {1'b1, ray_tmin[30:0]});
      tmax_key <= (ray_tmax[30:23] == 8'd0) ? 32'h8000_0000 : (ray_tmax[31] ? ~ray_tmax : {1'b1, ray_tmax[30:0]});
      ray_time <= in_ray[131:120];
    end
  end

  // per-axis terms
  // Axis x starts straight from the input registers in step 1, y and z from
  // the beat 0 fields in steps 3 and 5.
  logic        diff_valid;
  logic [1:0]  diff_axis;
  logic [31:0] diff_frame;
  logic [31:0] diff_origin;
  logic [31:0] diff_rcp;
  logic [7:0]  diff_scale;
  logic        prod_valid;
  logic [1:0]  prod_axis;
  logic        prod_far;
  logic [31:0] prod_rcp;
  logic [2:0][23:0] s_significand;
  logic [2:0][10:0] s_exponent;
  logic [2:0]       s_negative;
  logic [2:0][31:0] b_near;
  logic [2:0][31:0] b_far;
  logic [2:0]       infinite;

  assign diff_valid = node_beat0 || step[3] || step[5];
  assign diff_axis = {step[5], step[3]};
  assign diff_frame = step[3] ? frame_y : (step[5] ? frame_z : in_data[31:0]);
  assign diff_origin = step[3] ? origin_y : (step[5] ? origin_z : in_ray[31:0]);
  assign diff_rcp = step[3] ? rcp_y : (step[5] ? rcp_z : in_ray[127:96]);
  assign diff_scale = step[3] ? scale_y : (step[5] ? scale_z : in_data[103:96]);

  assign prod_valid = |step[9:4];
  assign prod_axis = {step[8] || step[9], step[6] || step[7]};
  assign prod_far = step[5] || step[7] || step[9];
  assign prod_rcp = ({32{step[4] || step[5]}} & rcp_x) | ({32{step[6] || step[7]}} & rcp_y)
                  | ({32{step[8] || step[9]}} & rcp_z);

  rtu_node_setup u_setup (
    .clk           (clk),
    .rst_n         (rst_n),
    .diff_valid    (diff_valid),
    .diff_axis     (diff_axis),
    .diff_frame    (diff_frame),
    .diff_origin   (diff_origin),
    .diff_rcp      (diff_rcp),
    .diff_scale    (diff_scale),
    .prod_valid    (prod_valid),
    .prod_axis     (prod_axis),
    .prod_far      (prod_far),
    .prod_rcp      (prod_rcp),
    .s_significand (s_significand),
    .s_exponent    (s_exponent),
    .s_negative    (s_negative),
    .b_near        (b_near),
    .b_far         (b_far),
    .infinite      (infinite)
  );

  // plane offsets of the issuing child and axis
  logic        issue_valid;
  logic [3:0]  issue_child;
  logic [2:0]  issue_axis;
  logic [95:0] issue_box;
  logic [2:0]  rcp_negative;
  logic        issue_negative;
  logic [7:0]  lo0;
  logic [7:0]  hi0;
  logic [7:0]  lo1;
  logic [7:0]  hi1;

  assign issue_valid = |step[14:3];
  assign issue_child = {step[6] || step[10] || step[14], step[5] || step[9] || step[13],
                        step[4] || step[8] || step[12], step[3] || step[7] || step[11]};
  assign issue_axis = {|step[14:11], |step[10:7], |step[6:3]};

  always_comb begin
    issue_box = '0;
    for (int c = 0; c < 4; c++) begin
      issue_box = issue_box | ({96{issue_child[c]}} & boxes[96 * c +: 96]);
    end
    lo0 = '0;
    hi0 = '0;
    lo1 = '0;
    hi1 = '0;
    for (int a = 0; a < 3; a++) begin
      lo0 = lo0 | ({8{issue_axis[a]}} & issue_box[8 * a +: 8]);
      hi0 = hi0 | ({8{issue_axis[a]}} & issue_box[8 * (3 + a) +: 8]);
      lo1 = lo1 | ({8{issue_axis[a]}} & issue_box[8 * (6 + a) +: 8]);
      hi1 = hi1 | ({8{issue_axis[a]}} & issue_box[8 * (9 + a) +: 8]);
    end
  end

  assign rcp_negative[0] = rcp_x[31] && (rcp_x[30:23] != 8'hff);
  assign rcp_negative[1] = rcp_y[31] && (rcp_y[30:23] != 8'hff);
  assign rcp_negative[2] = rcp_z[31] && (rcp_z[30:23] != 8'hff);
  assign issue_negative = |(issue_axis & rcp_negative);

  // scale term four cycles and bounds six cycles after the issue
  // The scale term is selected a cycle early into its own register, and
  // the bounds are selected in the cycle they are used, since the far bound
  // of x is written only one cycle before.
  logic [2:0]  scale_axis;
  logic [2:0]  bound_axis;
  logic [23:0] eval_s_significand;
  logic [10:0] eval_s_exponent;
  logic        eval_s_negative;
  logic [31:0] eval_b_near;
  logic [31:0] eval_b_far;
  logic        eval_infinite;

  assign scale_axis = {|step[17:14], |step[13:10], |step[9:6]};
  assign bound_axis = {|step[20:17], |step[16:13], |step[12:9]};

  always_ff @(posedge clk) begin
    if (|step[17:6]) begin
      eval_s_significand <= '0;
      eval_s_exponent <= '0;
      eval_s_negative <= 1'b0;
      for (int a = 0; a < 3; a++) begin
        if (scale_axis[a]) begin
          eval_s_significand <= s_significand[a];
          eval_s_exponent <= s_exponent[a];
          eval_s_negative <= s_negative[a];
        end
      end
    end
  end

  always_comb begin
    eval_b_near = '0;
    eval_b_far = '0;
    eval_infinite = 1'b0;
    for (int a = 0; a < 3; a++) begin
      eval_b_near = eval_b_near | ({32{bound_axis[a]}} & b_near[a]);
      eval_b_far = eval_b_far | ({32{bound_axis[a]}} & b_far[a]);
      eval_infinite = eval_infinite | (bound_axis[a] & infinite[a]);
    end
  end

  // near and far plane evaluators
  logic        near_valid;
  logic [31:0] near_t;
  logic        near_infinite;
  logic        far_valid;
  logic [31:0] far_t;
  logic        far_infinite;

  rtu_plane_eval #(.UP(1'b0)) u_near (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (issue_valid),
    .in_offset0      (issue_negative ? hi0 : lo0),
    .in_offset1      (issue_negative ? hi1 : lo1),
    .in_ceil         (issue_negative),
    .in_time         (ray_time),
    .s_significand   (eval_s_significand),
    .s_exponent      (eval_s_exponent),
    .s_negative      (eval_s_negative),
    .b_value         (eval_b_near),
    .b_infinite_axis (eval_infinite),
    .t_valid         (near_valid),
    .t_value         (near_t),
    .t_infinite_axis (near_infinite)
  );

  rtu_plane_eval #(.UP(1'b1)) u_far (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (issue_valid),
    .in_offset0      (issue_negative ? lo0 : hi0),
    .in_offset1      (issue_negative ? lo1 : hi1),
    .in_ceil         (!issue_negative),
    .in_time         (ray_time),
    .s_significand   (eval_s_significand),
    .s_exponent      (eval_s_exponent),
    .s_negative      (eval_s_negative),
    .b_value         (eval_b_far),
    .b_infinite_axis (eval_infinite),
    .t_valid         (far_valid),
    .t_value         (far_t),
    .t_infinite_axis (far_infinite)
  );

  // children and tag
  // A node's references are needed until step 27, more than two node
  // intervals after beat 0, so they pass through two more registers.
  logic [127:0] children_mid;
  logic [7:0]   tag_mid;
  logic [127:0] children_test;
  logic [7:0]   tag_test;

  always_ff @(posedge clk) begin
    if (step[13]) begin
      children_mid <= children;
      tag_mid <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (step[25]) begin
      children_test <= children_mid;
      tag_test <= tag_mid;
    end
  end

  // entry, exit and sort
  rtu_node_sort u_sort (
    .clk          (clk),
    .acc_valid    (near_valid && far_valid),
    .acc_first    (step[14]),
    .acc_infinite (near_infinite && far_infinite),
    .t_near       (near_t),
    .t_far        (far_t),
    .tmin_key     (tmin_key),
    .tmax_key     (tmax_key),
    .children     (children_test),
    .tag          (tag_test),
    .test_valid   (step[26]),
    .order_valid  (step[27]),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_count    (res_count),
    .res_children (res_children)
  );

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // contract checks
  // step[n] is set n - 1 cycles after a node's beat 0 stood on the input registers.
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
                   !node_beat0 || (step[NODE_INTERVAL:2] == '0))
    else $error("node item less than NODE_INTERVAL cycles after the previous one");

endmodule
