// Per-slot traversal state of one half (128 slots)
// A slot is ready (waiting for a pop), has a fetch outstanding, or is done (waiting for its completion read),
// and otherwise its item is somewhere between the fill buffer and the stack unit. A slot is started once its
// first pop has written the stack word, and the restarted flag is kept for the hit record and tells the fill
// buffer that a triangle result goes through the stack bank. Depth and mode live in the stack word itself, and
// the last flag says that a triangle's pop emptied the stack. Each unit that moves a slot owns one write port,
// and no two ports name the same slot in one cycle because a ray has exactly one item or step in flight.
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
  output logic [127:0] done_vector,
  input  logic done_clear,
  input  logic [6:0] done_slot,
  output logic flag_restart
);

  logic [127:0] ready_q;
  logic [127:0] outstanding_q;
  logic [127:0] kind_q;
  logic [127:0] done_q;
  logic [127:0] started_q;
  logic [127:0] restart_q;
  logic [127:0] last_q;

  // write port decoders
  logic [127:0] init_hit;
  logic [127:0] pop_hit;
  logic [127:0] commit_hit;
  logic [127:0] fill_hit;
  logic [127:0] result_hit;
  logic [127:0] tri_hit;
  logic [127:0] done_hit;

  rtu_decode init_decode (.valid(init_valid), .slot(init_slot), .onehot(init_hit));
  rtu_decode pop_decode (.valid(pop_valid), .slot(pop_slot), .onehot(pop_hit));
  rtu_decode commit_decode (.valid(commit_valid), .slot(commit_slot), .onehot(commit_hit));
  rtu_decode fill_decode (.valid(fill_clear), .slot(fill_slot), .onehot(fill_hit));
  rtu_decode result_decode (.valid(result_valid), .slot(result_slot), .onehot(result_hit));
  rtu_decode tri_decode (.valid(tri_valid), .slot(tri_slot), .onehot(tri_hit));
  rtu_decode done_decode (.valid(done_clear), .slot(done_slot), .onehot(done_hit));

  // control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      outstanding_q <= '0;
      done_q <= '0;
    end else begin
      ready_q <= (ready_q & ~pop_hit) | init_hit | (result_set_done ? '0 : result_hit) | (tri_hit & ~last_q);
      outstanding_q <= (outstanding_q & ~fill_hit) | commit_hit;
      done_q <= (done_q & ~done_hit) | (result_set_done ? result_hit : '0) | (tri_hit & last_q);
    end
  end

  // fetch kind, last, started and restarted flags
  always_ff @(posedge clk) begin
    started_q <= (started_q & ~init_hit) | commit_hit;
    restart_q <= (restart_q & ~init_hit) | (result_set_restart ? result_hit : '0);
    for (int s = 0; s < 128; s++) begin
      if (commit_hit[s]) begin
        kind_q[s] <= commit_kind;
        last_q[s] <= commit_last;
      end
    end
  end

  // read ports
  assign ready_vector = ready_q;
  assign done_vector = done_q;
  assign pop_fresh = !started_q[pop_read_slot];
  assign fill_outstanding = outstanding_q[fill_slot];
  assign fill_kind = kind_q[fill_slot];
  assign fill_restart = restart_q[fill_slot];
  assign flag_restart = restart_q[done_slot];

  // a stack-mode triangle result never meets a bank result of its own slot, and never belongs to a restart ray
  assert property (@(posedge clk) disable iff (!rst_n) !(tri_valid && result_valid && tri_slot == result_slot));
  assert property (@(posedge clk) disable iff (!rst_n) tri_valid |-> !restart_q[tri_slot]);

endmodule
