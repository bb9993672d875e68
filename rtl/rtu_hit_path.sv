// Completion and hit port
// Completed rays wait in a queue in the order in which they completed, and one at a time has its hit and ray0
// words read in a dispatcher cycle. The record travels east as four 64-bit beats through two pipeline registers
// into the hit port register, and the slot is freed when the record is taken at the port. The queue is a shift
// register of slots for each half and one of halves, both in completion order.
module rtu_hit_path import rtu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,

  // completions, by half: from the stack bank, and from a stack-mode triangle
  input  logic [1:0] done_result,
  input  logic [1:0][6:0] done_result_slot,
  input  logic [1:0] done_tri,
  input  logic [1:0][6:0] done_tri_slot,
  output logic [7:0] done_slot,
  input  logic flag_restart,

  // dispatcher
  output logic comp_request,
  output logic [7:0] comp_slot,
  input  logic comp_grant,
  input  logic record_valid,
  input  logic [143:0] record_data,

  // hit port
  output logic hit_valid,
  input  logic hit_ready,
  output logic [255:0] hit_data,

  output logic depart_valid,
  output logic [7:0] depart_slot,
  output logic ev_hit_out
);

  // completion registers
  logic [1:0] result_q;
  logic [1:0] tri_q;
  logic [6:0] result_slot_q [2];
  logic [6:0] tri_slot_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_q <= 2'b00;
      tri_q <= 2'b00;
    end else begin
      result_q <= done_result;
      tri_q <= done_tri;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (done_result[h]) result_slot_q[h] <= done_result_slot[h];
      if (done_tri[h]) tri_slot_q[h] <= done_tri_slot[h];
    end
  end

  // One completion a cycle enters each half's list. A half completes at most one node result and one triangle
  // result in any two cycles running, because a row never starts items in two cycles running and each kind has
  // a fixed latency, so one spare register holds the second of a pair until the next cycle.
  logic [1:0] spare_q;
  logic [6:0] spare_slot_q [2];
  logic [1:0] push;
  logic [1:0] push_spare;
  logic [6:0] push_slot [2];

  for (genvar h = 0; h < 2; h++) begin : g_spare
    assign push[h] = spare_q[h] || result_q[h] || tri_q[h];
    assign push_spare[h] = spare_q[h];
    assign push_slot[h] = spare_q[h] ? spare_slot_q[h] : result_q[h] ? result_slot_q[h] : tri_slot_q[h];

    always_ff @(posedge clk) begin
      if (!rst_n) spare_q[h] <= 1'b0;
      else spare_q[h] <= (result_q[h] && tri_q[h]) || (spare_q[h] && (result_q[h] || tri_q[h]));
    end

    always_ff @(posedge clk) begin
      if (result_q[h] && tri_q[h]) spare_slot_q[h] <= tri_slot_q[h];
      else if (spare_q[h] && result_q[h]) spare_slot_q[h] <= result_slot_q[h];
      else if (spare_q[h] && tri_q[h]) spare_slot_q[h] <= tri_slot_q[h];
    end
  end

  // slot lists, one per half
  // Each list is a shift register. A completion enters at entry 0 and moves the others up one, and the oldest is
  // read at the list's length less one. The whole list shares one enable, so a completion needs no write decoder
  // and the list draws no clock while nothing completes. Odd entries hold their slot inverted, because our flops
  // have only an inverted output and a shift then needs no inverter between entries.
  logic [6:0] slot_list_q [2][128];
  logic [6:0] list_last_q [2];
  logic [6:0] list_oldest [2];

  for (genvar h = 0; h < 2; h++) begin : g_list
    always_ff @(posedge clk) begin
      if (push[h]) begin
        slot_list_q[h][0] <= push_slot[h];
        for (int e = 1; e < 128; e++) slot_list_q[h][e] <= ~slot_list_q[h][e - 1];
      end
    end

    // read by a one-hot select, which maps to fewer cells than a mux tree
    logic [127:0] select;
    logic [6:0] stored;

    rtu_decode last_decode (.valid(1'b1), .slot(list_last_q[h]), .onehot(select));

    always_comb begin
      stored = '0;
      for (int e = 0; e < 128; e++) stored = stored | (slot_list_q[h][e] & {7{select[e]}});
    end

    assign list_oldest[h] = stored ^ {7{list_last_q[h][0]}};
  end

  // half list
  // Both halves may add a completion in one cycle. The spare goes deeper, being a cycle older, and otherwise
  // the north half does.
  logic [255:0] order_q;
  logic [8:0] order_count_q;
  logic [7:0] order_last_q;
  logic first_half;
  logic next_half;
  logic order_any;

  assign first_half = push[1] && (!push[0] || (push_spare[1] && !push_spare[0]));

  // Odd entries are inverted here too, and a shift by two keeps each bit's sense.
  always_ff @(posedge clk) begin
    if (push == 2'b11) order_q <= {order_q[253:0], !first_half, !first_half};
    else if (push != 2'b00) order_q <= ~{order_q[254:0], !push[1]};
  end

  logic [1:0][127:0] order_select;

  for (genvar h = 0; h < 2; h++) begin : g_order_decode
    rtu_decode last_decode (.valid(order_last_q[7] == 1'(h)), .slot(order_last_q[6:0]), .onehot(order_select[h]));
  end

  assign order_any = order_count_q != 9'd0;
  assign next_half = |(order_q & order_select) ^ order_last_q[0];

  // completion pick
  logic busy_q;
  logic picked_q;
  logic request_q;
  logic [7:0] slot_q;
  logic restart_flag_q;
  logic pick;
  logic leave;
  logic depart_q;
  logic [8:0] order_change;

  assign pick = !busy_q && order_any;
  assign order_change = 9'(push[0]) + 9'(push[1]) - 9'(pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      picked_q <= 1'b0;
      request_q <= 1'b0;
      order_count_q <= '0;
      order_last_q <= 8'd255;
      list_last_q[0] <= 7'd127;
      list_last_q[1] <= 7'd127;
    end else begin
      busy_q <= pick || (busy_q && !depart_q);
      picked_q <= pick;
      request_q <= pick || (request_q && !comp_grant);
      order_count_q <= order_count_q + order_change;
      order_last_q <= order_last_q + order_change[7:0];
      for (int h = 0; h < 2; h++) begin
        list_last_q[h] <= list_last_q[h] + 7'(push[h]) - 7'(pick && next_half == 1'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) slot_q <= {next_half, list_oldest[next_half]};
    if (picked_q) restart_flag_q <= flag_restart;
  end

  // the next pick waits until the slot departs
  assign done_slot = slot_q;
  assign comp_request = request_q;
  assign comp_slot = slot_q;

  // serializer
  // Beat 0 goes east straight from the SRAM words, so only the upper beats wait here. The hit flag is
  // not kept per slot: primitive id 0xffffffff is reserved, and the hit word holds it until the first hit.
  logic [81:0] record_q;
  logic [1:0] remaining_q;
  logic record_hit;

  assign record_hit = record_data[HIT_PRIM_LSB +: 32] != 32'hffff_ffff;

  always_ff @(posedge clk) begin
    if (!rst_n) remaining_q <= 2'd0;
    else if (record_valid) remaining_q <= 2'd3;
    else if (remaining_q != 2'd0) remaining_q <= remaining_q - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (record_valid) record_q <= {restart_flag_q, record_hit, record_data[143:64]};
    else if (remaining_q != 2'd0) record_q[17:0] <= record_q[81:64];
  end

  // east pipeline
  // The first stage and the port register hold the record inverted. Our flops have only an inverted output,
  // so no copy needs an inverter per bit.
  logic [1:0] east_valid_q;
  logic [1:0] east_index_q [2];
  logic [63:0] east_data_n_q;
  logic [63:0] east_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) east_valid_q <= 2'b00;
    else east_valid_q <= {east_valid_q[0], record_valid || remaining_q != 2'd0};
  end

  always_ff @(posedge clk) begin
    if (record_valid || remaining_q != 2'd0) begin
      east_index_q[0] <= record_valid ? 2'd0 : 2'd0 - remaining_q;
      east_data_n_q <= ~(record_valid ? record_data[63:0] : record_q[63:0]);
    end
    if (east_valid_q[0]) begin
      east_index_q[1] <= east_index_q[0];
      east_data_q <= ~east_data_n_q;
    end
  end

  // hit port register
  logic valid_q;
  logic [145:0] port_n_q;

  assign leave = valid_q && hit_ready;

  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) valid_q <= 1'b0;
    else if (east_valid_q[1] && east_index_q[1] == 2'd3) valid_q <= 1'b1;
    else if (hit_ready) valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (east_valid_q[1] && east_index_q[1] == 2'd0) port_n_q[63:0] <= ~east_data_q;
    if (east_valid_q[1] && east_index_q[1] == 2'd1) port_n_q[127:64] <= ~east_data_q;
    if (east_valid_q[1] && east_index_q[1] == 2'd2) port_n_q[145:128] <= ~east_data_q[17:0];
  end

  assign hit_valid = valid_q;
  assign hit_data = {110'd0, ~port_n_q};

  // slot release
  always_ff @(posedge clk) begin
    if (!rst_n) depart_q <= 1'b0;
    else depart_q <= leave;
  end

  assign depart_valid = depart_q;
  assign depart_slot = slot_q;
  assign ev_hit_out = depart_q;

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // a spare is never needed twice in a row
  for (genvar h = 0; h < 2; h++) begin : g_spare_check
    assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
      !(spare_q[h] && result_q[h] && tri_q[h]));
  end

endmodule
