// Entry and exit of the four children, hit test and stable sort
//
// The plane distances arrive one child and axis a cycle, x first. We keep the
// running entry and exit of each child as order keys, unsigned integers that
// sort like the FP32 values, in four registers that rotate by one child per
// plane so that the child being updated is always in register 0. After the
// last plane the hit test and the pairwise entry compares are registered, and
// the next cycle ranks the hit children (ties by slot) and places their
// references on the result, which the tile registers.
module rtu_node_sort import rtu_pkg::*; (
  input  logic         clk,
  input  logic         acc_valid,
  input  logic         acc_first,
  input  logic         acc_infinite,
  input  logic [31:0]  t_near,
  input  logic [31:0]  t_far,
  input  logic [31:0]  tmin_key,
  input  logic [31:0]  tmax_key,
  input  logic [127:0] children,
  input  logic [7:0]   tag,
  input  logic         test_valid,
  input  logic         order_valid,
  output logic         res_valid,
  output logic [7:0]   res_tag,
  output logic [2:0]   res_count,
  output logic [127:0] res_children
);

  localparam logic [31:0] KEY_ZERO = 32'h8000_0000;
  localparam logic [31:0] KEY_NEG_INF = 32'h007f_ffff;
  localparam logic [31:0] KEY_POS_INF = 32'hff80_0000;

  // plane keys, with the inside test on an infinite reciprocal
  // Plane distances are never -0 or denormal, so the key is a sign flip.
  logic [31:0] near_plain;
  logic [31:0] far_plain;
  logic        in_slab;
  logic [31:0] near_key;
  logic [31:0] far_key;

  assign near_plain = t_near[31] ? ~t_near : {1'b1, t_near[30:0]};
  assign far_plain = t_far[31] ? ~t_far : {1'b1, t_far[30:0]};
  assign in_slab = (near_plain <= KEY_ZERO) && (far_plain >= KEY_ZERO);
  assign near_key = acc_infinite ? (in_slab ? KEY_NEG_INF : KEY_POS_INF) : near_plain;
  assign far_key = acc_infinite ? (in_slab ? KEY_POS_INF : KEY_NEG_INF) : far_plain;

  // running entry and exit
  // The first plane of a node loads tmin and tmax into the three children
  // behind it, since the previous node's test reads them in that same cycle.
  logic [3:0][31:0] entry;
  logic [3:0][31:0] leave;
  logic [31:0]      entry_base;
  logic [31:0]      leave_base;
  logic [31:0]      entry_next;
  logic [31:0]      leave_next;

  assign entry_base = acc_first ? tmin_key : entry[0];
  assign leave_base = acc_first ? tmax_key : leave[0];
  assign entry_next = (near_key > entry_base) ? near_key : entry_base;
  assign leave_next = (far_key < leave_base) ? far_key : leave_base;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      entry[3] <= entry_next;
      leave[3] <= leave_next;
      for (int c = 0; c < 3; c++) begin
        entry[c] <= acc_first ? tmin_key : entry[c + 1];
        leave[c] <= acc_first ? tmax_key : leave[c + 1];
      end
    end
  end

  // hit test and pairwise order
  // Only pairs j < i are compared, and i is ahead of j exactly when j is not.
  logic [3:0] hit_q;
  logic [5:0] ahead_q;

  always_ff @(posedge clk) begin
    if (test_valid) begin
      for (int i = 0; i < 4; i++) begin
        hit_q[i] <= (children[32 * i + 30 +: 2] == REF_NODE || children[32 * i + 30 +: 2] == REF_TRI)
                    && (entry[i] <= leave[i]);
      end
      ahead_q[0] <= (entry[0] <= entry[1]);
      ahead_q[1] <= (entry[0] <= entry[2]);
      ahead_q[2] <= (entry[0] <= entry[3]);
      ahead_q[3] <= (entry[1] <= entry[2]);
      ahead_q[4] <= (entry[1] <= entry[3]);
      ahead_q[5] <= (entry[2] <= entry[3]);
    end
  end

  // rank and place
  // ahead[4j + i] is set when child j sorts before child i.
  logic [15:0]     ahead;
  logic [3:0][1:0] rank;

  always_comb begin
    ahead = '0;
    ahead[1] = ahead_q[0];
    ahead[2] = ahead_q[1];
    ahead[3] = ahead_q[2];
    ahead[6] = ahead_q[3];
    ahead[7] = ahead_q[4];
    ahead[11] = ahead_q[5];
    ahead[4] = !ahead_q[0];
    ahead[8] = !ahead_q[1];
    ahead[12] = !ahead_q[2];
    ahead[9] = !ahead_q[3];
    ahead[13] = !ahead_q[4];
    ahead[14] = !ahead_q[5];
  end

  always_comb begin
    res_count = 3'd0;
    res_children = '0;
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (hit_q[j] && ahead[4 * j + i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
      res_count = res_count + 3'(hit_q[i]);
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (hit_q[i] && (rank[i] == 2'(p))) begin
          res_children[32 * p +: 32] = res_children[32 * p +: 32] | children[32 * i +: 32];
        end
      end
    end
  end

  assign res_valid = order_valid;
  assign res_tag = tag;

endmodule
