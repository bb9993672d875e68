// Per-slot traversal state of one half (128 slots)
// A slot is ready (waiting for a pop) or has a fetch outstanding (from its handshake at the port until beat 0 of
// its fill is taken), and otherwise its item is on its way through the fetch queue, the fill buffer, the tiles
// or the stack unit, or the ray has completed and waits in the hit path's queue. A slot is started once its first pop
// has written the stack word, and the restarted flag is kept for the hit record and tells the fill buffer that a
// triangle result goes through the stack bank. Depth and mode live in the stack word itself, and the last flag
// says that a triangle's pop emptied the stack. Each unit that moves a slot owns one write port, and no two
// ports name the same slot in one cycle because a ray has exactly one item or step in flight.
module rtu_slot_state import rtu_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // intake write
  input  logic init_valid,
  input  logic [6:0] init_slot,

  // pops
  output logic [127:0] ready_vector,
  input  logic pop_valid,
  input  logic [6:0] pop_slot,
  input  logic [6:0] pop_read_slot,
  output logic pop_fresh,
  input  logic commit_valid,
  input  logic [6:0] commit_slot,
  input  logic commit_kind,
  input  logic commit_last,

  // fetch handshake
  input  logic taken_valid,
  input  logic [6:0] taken_slot,

  // fill check
  input  logic [6:0] fill_slot,
  output logic fill_outstanding,
  output logic fill_kind,
  output logic fill_restart,
  input  logic fill_clear,

  // results from the stack bank, and stack-mode triangle results
  input  logic result_valid,
  input  logic [6:0] result_slot,
  input  logic result_set_restart,
  input  logic result_set_done,
  input  logic tri_valid,
  input  logic [6:0] tri_slot,

  // completion
  output logic done_result,
  output logic done_tri,
  input  logic [6:0] done_slot,
  output logic flag_restart
);

  logic [127:0] ready_q;
  logic [127:0] outstanding_q;
  logic [127:0] kind_q;
  logic [127:0] started_q;
  logic [127:0] restart_q;
  logic [127:0] last_q;

  // write port decoders
  logic [127:0] init_hit;
  logic [127:0] pop_hit;
  logic [127:0] commit_hit;
  logic [127:0] taken_hit;
  logic [127:0] fill_select;
  logic [127:0] fill_hit;
  logic [127:0] result_hit;
  logic [127:0] tri_hit;

  rtu_decode init_decode (.valid(init_valid), .slot(init_slot), .onehot(init_hit));
  rtu_decode pop_decode (.valid(pop_valid), .slot(pop_slot), .onehot(pop_hit));
  rtu_decode commit_decode (.valid(commit_valid), .slot(commit_slot), .onehot(commit_hit));
  rtu_decode taken_decode (.valid(taken_valid), .slot(taken_slot), .onehot(taken_hit));
  rtu_decode fill_decode (.valid(1'b1), .slot(fill_slot), .onehot(fill_select));
  rtu_decode result_decode (.valid(result_valid), .slot(result_slot), .onehot(result_hit));
  rtu_decode tri_decode (.valid(tri_valid), .slot(tri_slot), .onehot(tri_hit));

  assign fill_hit = fill_select & {128{fill_clear}};

  // next states
  logic [127:0] ready_next;
  logic [127:0] outstanding_next;
  logic [127:0] started_next;
  logic [127:0] restart_next;
  logic [127:0] kind_next;
  logic [127:0] last_next;

  assign ready_next = (ready_q & ~pop_hit) | init_hit | (result_set_done ? '0 : result_hit) | (tri_hit & ~last_q);
  assign outstanding_next = (outstanding_q & ~fill_hit) | taken_hit;
  assign started_next = (started_q & ~init_hit) | commit_hit;
  assign restart_next = (restart_q & ~init_hit) | (result_set_restart ? result_hit : '0);
  assign kind_next = (kind_q & ~commit_hit) | (commit_hit & {128{commit_kind}});
  assign last_next = (last_q & ~commit_hit) | (commit_hit & {128{commit_last}});

  // per-slot write enables
  // A flop with both a synchronous reset and an enable keeps its free clock in synthesis, so the reset of the
  // control bits goes through the slot's enable and data instead. The six flags of a slot share one enable and one
  // clock gate. We write kind and last as vector terms, because a mux on the commit alone would give them an
  // enable of their own, too small to gate.
  logic [127:0] slot_load;

  assign slot_load = init_hit | pop_hit | commit_hit | taken_hit | fill_hit | result_hit | tri_hit | {128{!rst_n}};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (slot_load[s]) begin
        ready_q[s] <= rst_n && ready_next[s];
        outstanding_q[s] <= rst_n && outstanding_next[s];
        started_q[s] <= started_next[s];
        restart_q[s] <= restart_next[s];
        kind_q[s] <= kind_next[s];
        last_q[s] <= last_next[s];
      end
    end
  end

  // completions, for the hit path's queue
  assign done_result = result_valid && result_set_done;
  assign done_tri = |(tri_hit & last_q);

  // read ports
  // Reads go through one-hot selects, which map to fewer cells than mux trees.
  logic [127:0] pop_read_select;
  logic [127:0] done_select;

  rtu_decode pop_read_decode (.valid(1'b1), .slot(pop_read_slot), .onehot(pop_read_select));
  rtu_decode done_decode (.valid(1'b1), .slot(done_slot), .onehot(done_select));

  assign ready_vector = ready_q;
  assign pop_fresh = !(|(started_q & pop_read_select));
  assign fill_outstanding = |(outstanding_q & fill_select);
  assign fill_kind = |(kind_q & fill_select);
  assign fill_restart = |(restart_q & fill_select);
  assign flag_restart = |(restart_q & done_select);

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // a stack-mode triangle result never meets a bank result of its own slot, and never belongs to a restart ray
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
    !(tri_valid && result_valid && tri_slot == result_slot));
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) tri_valid |-> !restart_q[tri_slot]);

endmodule
