// Ray intake and slot allocation
// A ray taken at the port waits in the pin register until the dispatcher grants its write cycle, and that
// cycle also allocates its slot. The slot is chosen one cycle ahead from the free vector: the half with more
// free slots (north on a tie) and the lowest free slot in it. ray_ready is never high in two cycles running,
// so two allocations are at least two cycles apart and the registered choice is never stale.
module rtu_intake import rtu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,

  input  logic ray_valid,
  output logic ray_ready,
  input  logic [511:0] ray_data,

  input  logic ctrl_enable,
  input  logic root_pending,

  output logic write_request,
  output logic [7:0] write_slot,
  output logic [383:0] write_ray,
  input  logic write_grant,

  input  logic depart_valid,
  input  logic [7:0] depart_slot,

  output logic ev_ray_in,
  output logic [8:0] rays_in_flight
);

  // port registers
  logic ready_q;
  logic take_q;
  logic held_q;
  logic [383:0] ray_q;
  logic full;

  always_ff @(posedge clk) begin
    if (ray_valid && ready_q) ray_q <= ray_data[383:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      take_q <= ray_valid && ready_q;
      held_q <= full && !write_grant;
    end
  end

  assign full = take_q || held_q;

  // free slots
  logic [255:0] free_q;
  logic [7:0] free_north_q;
  logic [7:0] free_south_q;
  logic [7:0] alloc_slot_q;
  logic [7:0] free_north_next;
  logic [7:0] free_south_next;

  logic [1:0][127:0] alloc_hit;
  logic [1:0][127:0] depart_hit;

  for (genvar h = 0; h < 2; h++) begin : g_decode
    rtu_decode alloc_decode (
      .valid(write_grant && alloc_slot_q[7] == 1'(h)), .slot(alloc_slot_q[6:0]), .onehot(alloc_hit[h])
    );
    rtu_decode depart_decode (
      .valid(depart_valid && depart_slot[7] == 1'(h)), .slot(depart_slot[6:0]), .onehot(depart_hit[h])
    );
  end

  // The free vector is loaded in groups of 16 slots. Like the slot state, it takes its reset through the
  // group's enable and data, so that each group gets a clock gate.
  logic [255:0] free_next;
  logic [15:0] free_load;

  assign free_next = (free_q & ~alloc_hit) | depart_hit;

  for (genvar g = 0; g < 16; g++) begin : g_free_load
    assign free_load[g] = !rst_n || (write_grant && alloc_slot_q[7:4] == 4'(g))
                          || (depart_valid && depart_slot[7:4] == 4'(g));
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (free_load[g]) free_q[g*16 +: 16] <= free_next[g*16 +: 16] | {16{!rst_n}};
    end
  end

  always_comb begin
    free_north_next = free_north_q;
    free_south_next = free_south_q;
    if (write_grant && !alloc_slot_q[7]) free_north_next = free_north_next - 8'd1;
    if (write_grant && alloc_slot_q[7]) free_south_next = free_south_next - 8'd1;
    if (depart_valid && !depart_slot[7]) free_north_next = free_north_next + 8'd1;
    if (depart_valid && depart_slot[7]) free_south_next = free_south_next + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_north_q <= 8'(SLOTS / 2);
      free_south_q <= 8'(SLOTS / 2);
    end else begin
      free_north_q <= free_north_next;
      free_south_q <= free_south_next;
    end
  end

  // allocation choice
  logic south;
  logic [127:0] half_free;
  logic [6:0] free_index;

  assign south = free_south_q > free_north_q;
  assign half_free = south ? free_q[255:128] : free_q[127:0];

  rtu_first_one #(.WIDTH(128)) free_first (
    .bits(half_free), .any(), .index(free_index)
  );

  always_ff @(posedge clk) begin
    alloc_slot_q <= {south, free_index};
  end

  // ray_ready
  logic [8:0] free_total_next;
  logic ready_next;

  assign free_total_next = {1'b0, free_north_next} + {1'b0, free_south_next};
  assign ready_next = ctrl_enable && !root_pending && !ready_q && !(full && !write_grant)
                      && free_total_next != 9'd0;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) ready_q <= 1'b0;
    else ready_q <= ready_next;
  end

  assign ray_ready = ready_q;

  // dispatcher write request
  assign write_request = full;
  assign write_slot = alloc_slot_q;
  assign write_ray = ray_q;

  // status
  assign ev_ray_in = take_q;
  assign rays_in_flight = 9'(SLOTS) - ({1'b0, free_north_q} + {1'b0, free_south_q}) + {8'd0, full};

endmodule
