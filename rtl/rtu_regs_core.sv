// Core side of the register block, in the clk domain.
// It performs an access from the AXI side when the request id differs from its
// echo, which it then updates, so each access is taken once even though the AXI
// flops stay visible for two clk cycles. A write wins over a read in the same cycle.
// The registers, the event counters and the root activation live here.
module rtu_regs_core import rtu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_pending,
  input  logic        write_req_id,
  input  logic [5:0]  write_word,
  input  logic [31:0] write_data,
  output logic        write_ack_id,
  output logic        write_error,
  input  logic        read_pending,
  input  logic        read_req_id,
  input  logic [5:0]  read_word,
  output logic        read_ack_id,
  output logic        read_error,
  output logic [31:0] read_data,

  input  logic        ev_ray_in,
  input  logic        ev_hit_out,
  input  logic        ev_node_item,
  input  logic        ev_tri_item,
  input  logic [1:0]  ev_restart,
  input  logic [1:0]  ev_fill_discard,
  input  logic [1:0]  ev_fill_stall,
  input  logic [8:0]  rays_in_flight,
  input  logic        unit_idle,

  output logic        ctrl_enable,
  output logic [31:0] root_active,
  output logic        root_pending);

  localparam int COUNTERS = 7;
  localparam int RAYS_IN = 0;
  localparam int HITS_OUT = 1;
  localparam int NODE_ITEMS = 2;
  localparam int TRI_ITEMS = 3;
  localparam int RESTARTS = 4;
  localparam int FILL_DISCARDS = 5;
  localparam int FILL_STALLS = 6;

  logic        write_take;
  logic        read_take;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] bvh_root;
  logic        root_pending_last;
  logic        root_activate;
  logic [9:0]  events;
  logic [1:0]  event_count [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // access from the AXI side
  assign write_take = write_pending && write_req_id != write_ack_id;
  assign read_take = read_pending && read_req_id != read_ack_id && !write_take;

  assign write_mapped = write_word <= REG_FILL_STALLS[7:2];
  assign read_mapped = read_word <= REG_FILL_STALLS[7:2];

  // Reset the echoes to a known value and set the errors, so that an access caught by
  // a core reset too short for the AXI side to see still ends in SLVERR.
  always_ff @(posedge clk)
    if (!rst_n) begin
      write_ack_id <= 1'b0;
      write_error <= 1'b1;
      read_ack_id <= 1'b0;
      read_error <= 1'b1;
    end else begin
      if (write_take) begin
        write_ack_id <= write_req_id;
        write_error <= !write_mapped;
      end
      if (read_take) begin
        read_ack_id <= read_req_id;
        read_error <= !read_mapped;
      end
    end

  // writable registers
  always_ff @(posedge clk)
    if (!rst_n)
      ctrl_enable <= 1'b0;
    else if (write_take && write_word == REG_CTRL[7:2])
      ctrl_enable <= write_data[0];

  always_ff @(posedge clk)
    if (!rst_n)
      bvh_root <= '0;
    else if (write_take && write_word == REG_BVH_ROOT[7:2])
      bvh_root <= write_data;

  // root activation
  assign root_pending = bvh_root != root_active;

  // Activate only once root_pending has stood for a full cycle, so that a ray taken
  // while the top lowers ray_ready is already counted in rays_in_flight.
  assign root_activate = root_pending && root_pending_last && rays_in_flight == '0;

  always_ff @(posedge clk)
    if (!rst_n)
      root_pending_last <= 1'b0;
    else
      root_pending_last <= root_pending;

  always_ff @(posedge clk)
    if (!rst_n)
      root_active <= '0;
    else if (root_activate)
      root_active <= bvh_root;

  // Register the events first, so the counters' carry chains start at a flop
  // whatever logic drives them in the top.
  always_ff @(posedge clk)
    if (!rst_n)
      events <= '0;
    else
      events <= {ev_fill_stall, ev_fill_discard, ev_restart, ev_tri_item, ev_node_item, ev_hit_out, ev_ray_in};

  // event counters
  assign event_count[RAYS_IN] = {1'b0, events[0]};
  assign event_count[HITS_OUT] = {1'b0, events[1]};
  assign event_count[NODE_ITEMS] = {1'b0, events[2]};
  assign event_count[TRI_ITEMS] = {1'b0, events[3]};
  assign event_count[RESTARTS] = {1'b0, events[4]} + {1'b0, events[5]};
  assign event_count[FILL_DISCARDS] = {1'b0, events[6]} + {1'b0, events[7]};
  assign event_count[FILL_STALLS] = {1'b0, events[8]} + {1'b0, events[9]};

  always_ff @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (!rst_n)
        counter[i] <= '0;
      else if (event_count[i] != 2'd0)
        counter[i] <= counter[i] + 32'(event_count[i]);

  // read mux
  always_comb
    case (read_word)
      REG_CTRL[7:2]: read_value = {31'd0, ctrl_enable};
      REG_STATUS[7:2]: read_value = {14'd0, root_pending, unit_idle, 7'd0, rays_in_flight};
      REG_BVH_ROOT[7:2]: read_value = bvh_root;
      REG_BVH_ROOT_ACTIVE[7:2]: read_value = root_active;
      REG_RAYS_IN[7:2]: read_value = counter[RAYS_IN];
      REG_HITS_OUT[7:2]: read_value = counter[HITS_OUT];
      REG_NODE_ITEMS[7:2]: read_value = counter[NODE_ITEMS];
      REG_TRI_ITEMS[7:2]: read_value = counter[TRI_ITEMS];
      REG_RESTARTS[7:2]: read_value = counter[RESTARTS];
      REG_FILL_DISCARDS[7:2]: read_value = counter[FILL_DISCARDS];
      REG_FILL_STALLS[7:2]: read_value = counter[FILL_STALLS];
      default: read_value = '0;
    endcase

  always_ff @(posedge clk)
    if (read_take)
      read_data <= read_value;

endmodule
