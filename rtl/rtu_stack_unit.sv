// Stack unit of one half: pops, pushes and the restart trail over the half's two stack banks
// Results take the banks first. A result is read in the cycle it stands at the tiles' outputs and merged and
// written one cycle later, when the collector register holds it, and the dispatcher's result calendar keeps two
// results of the row off one bank in adjacent cycles. Pops read a bank in any cycle that the results leave free.
// A slot is marked ready only as its write is issued, so its next pop can never read a stale word.
module rtu_stack_unit import rtu_pkg::*; #(
  parameter logic HALF = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] root,

  // results from the collector, and the calendar entry for the next cycle
  input  logic arrive_valid,
  input  logic arrive_bank,
  input  logic arrive_next_valid,
  input  logic arrive_next_bank,
  input  logic [6:0] arrive_slot,
  input  logic result_valid,
  input  logic result_kind,
  input  logic [6:0] result_slot,
  input  logic [2:0] result_count,
  input  logic result_hit,
  input  logic [127:0] result_payload,

  // slot state
  input  logic [127:0] ready_vector,
  output logic pop_valid,
  output logic [6:0] pop_slot,
  output logic [6:0] pop_read_slot,
  input  logic [3:0] pop_depth,
  input  logic pop_restart,
  output logic commit_valid,
  output logic [6:0] commit_slot,
  output logic [3:0] commit_depth,
  output logic commit_kind,
  input  logic [3:0] result_depth,
  input  logic result_restart,
  output logic state_write,
  output logic state_depth_write,
  output logic [3:0] state_new_depth,
  output logic state_set_restart,
  output logic state_set_ready,
  output logic state_set_done,

  // hit writes
  output logic hit_request,
  output logic [6:0] hit_slot,
  output logic [127:0] hit_data,
  output logic hit_done,
  input  logic hit_grant,

  // fetch queue
  input  logic [2:0] fetch_free,
  output logic fetch_push,
  output logic [38:0] fetch_entry,

  // stack banks
  output logic bank0_ce,
  output logic bank0_we,
  output logic [5:0] bank0_addr,
  output logic [255:0] bank0_wdata,
  input  logic [255:0] bank0_rdata,
  output logic bank1_ce,
  output logic bank1_we,
  output logic [5:0] bank1_addr,
  output logic [255:0] bank1_wdata,
  input  logic [255:0] bank1_rdata,

  output logic ev_restart
);

  // result decode
  logic [255:0] result_word;
  logic [31:0] child [4];
  logic [4:0] depth_sum;
  logic node_stack;
  logic node_restart;
  logic tri_stack;
  logic tri_restart;
  logic enter_restart;
  logic push;
  logic write;
  logic next_done;
  logic to_hit;

  assign result_word = result_slot[6] ? bank1_rdata : bank0_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_child
    assign child[i] = result_payload[32*i +: 32];
  end

  assign depth_sum = {1'b0, result_depth} + {2'b0, result_count};
  assign node_stack = result_kind == KIND_NODE && !result_restart;
  assign node_restart = result_kind == KIND_NODE && result_restart;
  assign tri_stack = result_kind == KIND_TRI && !result_restart;
  assign tri_restart = result_kind == KIND_TRI && result_restart;
  assign enter_restart = node_stack && depth_sum > 5'(STACK_DEPTH);
  assign push = node_stack && depth_sum <= 5'(STACK_DEPTH) && result_count != 3'd0;
  assign write = push || enter_restart || node_restart || tri_restart;

  // push: entries depth to depth + n - 1 take the children, farthest first
  logic [255:0] push_word;

  always_comb begin
    for (int j = 0; j < STACK_DEPTH; j++) begin
      logic [4:0] position;
      logic [4:0] offset;
      position = 5'(j);
      offset = depth_sum - 5'd1 - position;
      if (position >= {1'b0, result_depth} && position < depth_sum) push_word[32*j +: 32] = child[offset[1:0]];
      else push_word[32*j +: 32] = result_word[32*j +: 32];
    end
  end

  // restart trail
  logic [7:0] level;
  logic [2:0] trail [TRAIL_LEVELS];
  logic [TRAIL_LEVELS-1:0] at_level;
  logic [TRAIL_LEVELS-1:0] above_level;
  logic [2:0] finished;
  logic take_child;
  logic [255:0] node_trail_word;
  logic [255:0] tri_trail_word;
  logic [255:0] restart_word;

  logic [8:0] level_high;
  logic [7:0] level_low;

  assign level = result_word[39:32];

  // level decode from two predecodes, and the level above as the same vector shifted by one
  for (genvar h = 0; h < 9; h++) begin : g_level_high
    assign level_high[h] = level[7:3] == 5'(h);
  end

  for (genvar l = 0; l < 8; l++) begin : g_level_low
    assign level_low[l] = level[2:0] == 3'(l);
  end

  assign above_level = {level == 8'(TRAIL_LEVELS), at_level[TRAIL_LEVELS-1:1]};

  for (genvar l = 0; l < TRAIL_LEVELS; l++) begin : g_trail
    assign trail[l] = result_word[40 + 3*l +: 3];
    assign at_level[l] = level_high[l / 8] && level_low[l % 8];
    assign node_trail_word[40 + 3*l +: 3] = at_level[l] ? 3'd0 : above_level[l] ? trail[l] + 3'd1 : trail[l];
    assign tri_trail_word[40 + 3*l +: 3] = above_level[l] ? trail[l] + 3'd1 : trail[l];
  end

  assign node_trail_word[39:0] = {8'd0, root};
  assign tri_trail_word[39:0] = {8'd0, root};

  always_comb begin
    finished = 3'd0;
    for (int l = 0; l < TRAIL_LEVELS; l++) begin
      if (at_level[l]) finished = finished | trail[l];
    end
  end

  assign take_child = finished < result_count;

  always_comb begin
    if (tri_restart) restart_word = tri_trail_word;
    else if (take_child) restart_word = {result_word[255:40], level + 8'd1, child[finished[1:0]]};
    else restart_word = node_trail_word;
  end

  // result outcome
  assign next_done = (node_stack && !enter_restart && result_count == 3'd0 && result_depth == 4'd0)
                     || (node_restart && !take_child && level == 8'd0)
                     || (tri_stack && result_depth == 4'd0);
  assign to_hit = result_kind == KIND_TRI && result_hit;

  assign state_write = result_valid && !to_hit;
  assign state_depth_write = push;
  assign state_new_depth = depth_sum[3:0];
  assign state_set_restart = enter_restart;
  assign state_set_ready = !next_done;
  assign state_set_done = next_done;
  assign ev_restart = result_valid && enter_restart;

  // hit write request, one per half
  logic hit_valid_q;
  logic hit_load;

  assign hit_load = result_valid && to_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) hit_valid_q <= 1'b0;
    else hit_valid_q <= hit_load || (hit_valid_q && !hit_grant);
  end

  always_ff @(posedge clk) begin
    if (hit_load) begin
      hit_slot <= result_slot;
      hit_data <= result_payload;
      hit_done <= tri_stack && result_depth == 4'd0;
    end
  end

  assign hit_request = hit_valid_q;

  // pop pipeline
  logic p1_valid_q;
  logic [6:0] p1_slot_q;
  logic p1_go;
  logic p2_valid_q;
  logic [6:0] p2_slot_q;
  logic [3:0] p2_depth_q;
  logic p2_restart_q;
  logic [1:0] result_read;
  logic [1:0] result_hold;
  logic [1:0] bank_free_next;
  logic [127:0] ready_masked;
  logic ready_any;
  logic [6:0] ready_index;
  logic p0_go;

  assign result_read[0] = arrive_valid && !arrive_bank;
  assign result_read[1] = arrive_valid && arrive_bank;
  assign result_hold[0] = result_valid && !result_slot[6];
  assign result_hold[1] = result_valid && result_slot[6];
  assign p1_go = p1_valid_q && !result_read[p1_slot_q[6]] && !result_hold[p1_slot_q[6]];

  // pick a ray whose bank the results leave free in the next cycle, so a pop rarely waits in P1
  assign bank_free_next[0] = !(arrive_next_valid && !arrive_next_bank) && !result_read[0];
  assign bank_free_next[1] = !(arrive_next_valid && arrive_next_bank) && !result_read[1];
  assign ready_masked = ready_vector & {{64{bank_free_next[1]}}, {64{bank_free_next[0]}}};

  rtu_first_one #(.WIDTH(128)) ready_first (
    .bits(ready_masked), .any(ready_any), .index(ready_index)
  );

  assign p0_go = ready_any && (!p1_valid_q || p1_go)
                 && {1'b0, fetch_free} >= {3'd0, p1_valid_q} + {3'd0, p2_valid_q} + 4'd1;
  assign pop_valid = p0_go;
  assign pop_slot = ready_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= p0_go || (p1_valid_q && !p1_go);
      p2_valid_q <= p1_go;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_go) p1_slot_q <= ready_index;
    if (p1_go) begin
      p2_slot_q <= p1_slot_q;
      p2_depth_q <= pop_depth;
      p2_restart_q <= pop_restart;
    end
  end

  assign pop_read_slot = p1_slot_q;

  // pop result: the root for a new ray, the next item in restart mode, else the top entry
  logic [255:0] pop_word;
  logic pop_fresh;
  logic [2:0] top_index;
  logic [31:0] pop_item;

  assign pop_word = p2_slot_q[6] ? bank1_rdata : bank0_rdata;
  assign pop_fresh = !p2_restart_q && p2_depth_q == 4'd0;
  assign top_index = 3'(p2_depth_q - 4'd1);

  always_comb begin
    if (pop_fresh) pop_item = root;
    else if (p2_restart_q) pop_item = pop_word[31:0];
    else pop_item = pop_word[32*top_index +: 32];
  end

  assign fetch_push = p2_valid_q;
  assign fetch_entry = {pop_item[31], pop_item[29:0], HALF, p2_slot_q};
  assign commit_valid = p2_valid_q;
  assign commit_slot = p2_slot_q;
  assign commit_depth = (pop_fresh || p2_restart_q) ? p2_depth_q : p2_depth_q - 4'd1;
  assign commit_kind = pop_item[31];

  // bank ports
  logic [255:0] write_word;
  logic [1:0] result_write;
  logic [1:0] pop_read;

  always_comb begin
    if (push) write_word = push_word;
    else if (enter_restart) write_word = {216'd0, 8'd0, root};
    else write_word = restart_word;
  end

  assign result_write[0] = result_valid && write && !result_slot[6];
  assign result_write[1] = result_valid && write && result_slot[6];
  assign pop_read[0] = p1_go && !p1_slot_q[6];
  assign pop_read[1] = p1_go && p1_slot_q[6];

  assign bank0_ce = result_read[0] || result_write[0] || pop_read[0];
  assign bank0_we = result_write[0];
  assign bank0_addr = result_write[0] ? result_slot[5:0] : result_read[0] ? arrive_slot[5:0] : p1_slot_q[5:0];
  assign bank0_wdata = write_word;
  assign bank1_ce = result_read[1] || result_write[1] || pop_read[1];
  assign bank1_we = result_write[1];
  assign bank1_addr = result_write[1] ? result_slot[5:0] : result_read[1] ? arrive_slot[5:0] : p1_slot_q[5:0];
  assign bank1_wdata = write_word;

  // the calendar keeps a result read off the bank that the previous result writes
  assert property (@(posedge clk) disable iff (!rst_n) !(result_read[0] && result_write[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(result_read[1] && result_write[1]));

  // the hit write request is served within two cycles, so a second one never finds it full
  assert property (@(posedge clk) disable iff (!rst_n) !(hit_load && hit_valid_q && !hit_grant));

endmodule
