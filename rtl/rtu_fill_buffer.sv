// Fill port register and two-item buffer of one port
// Beat 0 of a fill is checked against the slot's outstanding fetch while it sits in the port register, and an
// item that matches is written to an entry whose beat-0 half is free. The dispatcher sees an item as soon as
// its beat 1 stands in the port register, and reads beat 0 and beat 1 out on two consecutive cycles, freeing
// each half as it goes. fill_ready counts free beat places, assumes that the cycle's own beat was taken, and
// counts the halves that the dispatcher will free before the next beat needs them. Only bits 127:0 of beat 1
// carry fields (item bits 1023:640 are zero in both formats), so a tail half keeps those bits and beat 1
// leaves with zeros above them.
module rtu_fill_buffer import rtu_pkg::*; #(
  parameter logic PORT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [511:0] fill_data,
  input  logic [8:0] fill_tag,
  input  logic fill_last,

  // outstanding fetch check
  output logic [6:0] check_slot,
  input  logic check_outstanding,
  input  logic check_kind,
  input  logic check_restart,
  output logic check_clear,

  // dispatcher
  output logic [1:0] item_valid,
  output logic [1:0] item_kind,
  output logic [1:0][6:0] item_slot,
  output logic [1:0] item_restart,
  output logic item_older,
  input  logic take_valid,
  input  logic take_entry,
  input  logic read_valid,
  input  logic read_entry,
  input  logic read_last,
  output logic [511:0] read_data,

  output logic empty,
  output logic ev_discard,
  output logic ev_stall
);

  localparam int TAIL_BITS = 128;

  // port registers
  logic ready_q;
  logic take_q;
  logic stall_q;
  logic [511:0] data_q;
  logic [8:0] tag_q;
  logic last_q;

  always_ff @(posedge clk) begin
    if (fill_valid && ready_q) begin
      data_q <= fill_data;
      tag_q <= fill_tag;
      last_q <= fill_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      take_q <= fill_valid && ready_q;
      stall_q <= fill_valid && !ready_q;
    end
  end

  // entries
  logic [1:0] head_full_q;
  logic [1:0] tail_full_q;
  logic [1:0] complete_q;
  logic [1:0] sent_q;
  logic [1:0] kind_q;
  logic [1:0] restart_q;
  logic [6:0] slot_q [2];
  logic [511:0] head_n_q [2];
  logic [TAIL_BITS-1:0] tail_n_q [2];
  logic in_item_q;
  logic accepting_q;
  logic fill_entry_q;
  logic older_q;

  logic head_beat;
  logic tail_beat;
  logic accept;
  logic target;
  logic head_write;
  logic tail_write;

  assign head_beat = take_q && !last_q;
  assign tail_beat = take_q && last_q;
  assign check_slot = tag_q[6:0];
  assign accept = head_beat && tag_q[7] == PORT && check_outstanding && check_kind == tag_q[8];
  assign check_clear = accept;
  assign target = head_full_q[0];
  assign head_write = accept;
  assign tail_write = tail_beat && in_item_q && accepting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full_q <= 2'b00;
      tail_full_q <= 2'b00;
      complete_q <= 2'b00;
      sent_q <= 2'b00;
      in_item_q <= 1'b0;
    end else begin
      if (head_beat) in_item_q <= 1'b1;
      if (tail_beat) in_item_q <= 1'b0;
      if (head_write) head_full_q[target] <= 1'b1;
      if (tail_write) begin
        tail_full_q[fill_entry_q] <= 1'b1;
        complete_q[fill_entry_q] <= 1'b1;
      end
      if (take_valid) sent_q[take_entry] <= 1'b1;
      if (read_valid && !read_last) head_full_q[read_entry] <= 1'b0;
      if (read_valid && read_last) begin
        tail_full_q[read_entry] <= 1'b0;
        complete_q[read_entry] <= 1'b0;
        sent_q[read_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_beat) begin
      accepting_q <= accept;
      fill_entry_q <= target;
    end
    if (head_write) begin
      kind_q[target] <= tag_q[8];
      restart_q[target] <= check_restart;
      slot_q[target] <= tag_q[6:0];
      older_q <= head_full_q[!target] ? !target : target;
    end
  end

  // The halves hold their beats inverted. Our flops have only an inverted output, so this saves an inverter
  // per bit on the copy from the port register and on the read.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (head_write && target == e) head_n_q[e] <= ~data_q;
      if (tail_write && fill_entry_q == e) tail_n_q[e] <= ~data_q[TAIL_BITS-1:0];
    end
    assign item_valid[e] = (complete_q[e] || (tail_write && fill_entry_q == e)) && !sent_q[e];
    assign item_kind[e] = kind_q[e];
    assign item_slot[e] = slot_q[e];
    assign item_restart[e] = restart_q[e];
  end

  assign item_older = older_q;

  // read select, one-hot over the four halves
  logic [1:0] head_select;
  logic [1:0] tail_select;

  assign head_select = {!read_last && read_entry, !read_last && !read_entry};
  assign tail_select = {read_last && read_entry, read_last && !read_entry};
  assign read_data[511:TAIL_BITS] = ({(512-TAIL_BITS){head_select[0]}} & ~head_n_q[0][511:TAIL_BITS])
                                    | ({(512-TAIL_BITS){head_select[1]}} & ~head_n_q[1][511:TAIL_BITS]);
  assign read_data[TAIL_BITS-1:0] = ({TAIL_BITS{head_select[0]}} & ~head_n_q[0][TAIL_BITS-1:0])
                                    | ({TAIL_BITS{head_select[1]}} & ~head_n_q[1][TAIL_BITS-1:0])
                                    | ({TAIL_BITS{tail_select[0]}} & ~tail_n_q[0])
                                    | ({TAIL_BITS{tail_select[1]}} & ~tail_n_q[1]);

  // fill_ready: room for this cycle's possible beat and the next one. A half that the dispatcher
  // frees in the next cycle counts as room already, since the next beat is written one cycle later.
  logic [2:0] used_next;
  logic [2:0] freed_next;
  logic [1:0] head_full_next;
  logic [1:0] tail_full_next;

  always_comb begin
    head_full_next = head_full_q;
    tail_full_next = tail_full_q;
    if (head_write) head_full_next[target] = 1'b1;
    if (tail_write) tail_full_next[fill_entry_q] = 1'b1;
    if (read_valid && !read_last) head_full_next[read_entry] = 1'b0;
    if (read_valid && read_last) tail_full_next[read_entry] = 1'b0;
    used_next = 3'(head_full_next[0]) + 3'(head_full_next[1]) + 3'(tail_full_next[0]) + 3'(tail_full_next[1]);
    freed_next = 3'(take_valid) + 3'(read_valid && !read_last);
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) ready_q <= 1'b0;
    else ready_q <= used_next + 3'(ready_q) <= 3'd3 + freed_next;
  end

  assign fill_ready = ready_q;
  assign empty = head_full_q == 2'b00 && tail_full_q == 2'b00 && !take_q && !in_item_q;
  assign ev_discard = tail_beat && !(in_item_q && accepting_q);
  assign ev_stall = stall_q;

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // a head beat always finds a free half: the ready count leaves one, and no item is half filled then
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) !(head_write && head_full_q[target]));
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
    !(tail_write && tail_full_q[fill_entry_q]));

endmodule
