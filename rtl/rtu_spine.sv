// Spine pipeline register of one row: one beat a cycle, broadcast to the row's tiles with a valid line per tile
module rtu_spine import rtu_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic load,
  input  logic last,
  input  logic [ROW_TILES-1:0] tile,
  input  logic kind,
  input  logic [7:0] tag,
  input  logic [511:0] data,
  input  logic [SIDE_HALF-1:0] side,

  output logic [ROW_TILES-1:0] work_valid,
  output logic work_last,
  output logic work_kind,
  output logic [7:0] work_tag,
  output logic [511:0] work_data,
  output logic [SIDE_HALF-1:0] work_ray
);

  always_ff @(posedge clk) begin
    if (!rst_n) work_valid <= '0;
    else work_valid <= load ? tile : '0;
  end

  // The beat and sideband are held inverted. Our flops have only an inverted output, so the tile inputs are
  // then driven straight from the flops, without an inverter on each of the row's 648 wires.
  logic [511:0] data_n_q;
  logic [SIDE_HALF-1:0] side_n_q;

  always_ff @(posedge clk) begin
    if (load) begin
      work_last <= last;
      work_kind <= kind;
      work_tag <= tag;
      data_n_q <= ~data;
      side_n_q <= ~side;
    end
  end

  assign work_data = ~data_n_q;
  assign work_ray = ~side_n_q;

endmodule
