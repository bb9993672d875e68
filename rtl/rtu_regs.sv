// Register block: AXI4-Lite side on axi_clk, registers and counters on clk
module rtu_regs import rtu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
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

  logic        write_pending;
  logic        write_req_id;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic        write_ack_id;
  logic        write_error;
  logic        read_pending;
  logic        read_req_id;
  logic [5:0]  read_word;
  logic        read_ack_id;
  logic        read_error;
  logic [31:0] read_data;

  // Every write is a full word, so axi_wstrb has no load.
  rtu_regs_axi u_axi (
    .axi_clk,
    .axi_rst_n,
    .core_rst_n (rst_n),
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .write_pending,
    .write_req_id,
    .write_word,
    .write_data,
    .write_ack_id,
    .write_error,
    .read_pending,
    .read_req_id,
    .read_word,
    .read_ack_id,
    .read_error,
    .read_data);

  rtu_regs_core u_core (
    .clk,
    .rst_n,
    .write_pending,
    .write_req_id,
    .write_word,
    .write_data,
    .write_ack_id,
    .write_error,
    .read_pending,
    .read_req_id,
    .read_word,
    .read_ack_id,
    .read_error,
    .read_data,
    .ev_ray_in,
    .ev_hit_out,
    .ev_node_item,
    .ev_tri_item,
    .ev_restart,
    .ev_fill_discard,
    .ev_fill_stall,
    .rays_in_flight,
    .unit_idle,
    .ctrl_enable,
    .root_active,
    .root_pending);

endmodule
