// Completion and hit port
// One completed ray at a time is picked from the done slots, its hit and ray0 words are read in a dispatcher
// cycle, and the record travels east as four 64-bit beats through two pipeline registers into the hit port
// register. The slot is freed, and its done bit cleared, when the record is taken at the port.
module rtu_hit_path import rtu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,

  // done slots
  input  logic [255:0] done_vector,
  output logic done_clear,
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

  // completion pick
  logic busy_q;
  logic picked_q;
  logic request_q;
  logic [7:0] slot_q;
  logic restart_flag_q;
  logic done_any;
  logic [7:0] done_index;
  logic pick;
  logic leave;
  logic depart_q;

  rtu_first_one #(.WIDTH(256)) done_first (
    .bits(done_vector), .any(done_any), .index(done_index)
  );

  assign pick = !busy_q && done_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      picked_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      busy_q <= pick || (busy_q && !depart_q);
      picked_q <= pick;
      request_q <= pick || (request_q && !comp_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (pick) slot_q <= done_index;
    if (picked_q) restart_flag_q <= flag_restart;
  end

  // The done bit is cleared as the slot departs, with the same decode as the intake's free vector, and the
  // next pick waits for it.
  assign done_clear = depart_q;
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
  // The second stage holds its beat inverted. Our flops have only an inverted output, so neither copy needs
  // an inverter per bit.
  logic [1:0] east_valid_q;
  logic [1:0] east_index_q [2];
  logic [63:0] east_data_q;
  logic [63:0] east_data_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) east_valid_q <= 2'b00;
    else east_valid_q <= {east_valid_q[0], record_valid || remaining_q != 2'd0};
  end

  always_ff @(posedge clk) begin
    if (record_valid || remaining_q != 2'd0) begin
      east_index_q[0] <= record_valid ? 2'd0 : 2'd0 - remaining_q;
      east_data_q <= record_valid ? record_data[63:0] : record_q[63:0];
    end
    if (east_valid_q[0]) begin
      east_index_q[1] <= east_index_q[0];
      east_data_n_q <= ~east_data_q;
    end
  end

  // hit port register
  logic valid_q;
  logic [145:0] port_q;

  assign leave = valid_q && hit_ready;

  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) valid_q <= 1'b0;
    else if (east_valid_q[1] && east_index_q[1] == 2'd3) valid_q <= 1'b1;
    else if (hit_ready) valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (east_valid_q[1] && east_index_q[1] == 2'd0) port_q[63:0] <= ~east_data_n_q;
    if (east_valid_q[1] && east_index_q[1] == 2'd1) port_q[127:64] <= ~east_data_n_q;
    if (east_valid_q[1] && east_index_q[1] == 2'd2) port_q[145:128] <= ~east_data_n_q[17:0];
  end

  assign hit_valid = valid_q;
  assign hit_data = {110'd0, port_q};

  // slot release
  always_ff @(posedge clk) begin
    if (!rst_n) depart_q <= 1'b0;
    else depart_q <= leave;
  end

  assign depart_valid = depart_q;
  assign depart_slot = slot_q;
  assign ev_hit_out = depart_q;

endmodule
