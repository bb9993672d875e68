// Core reset pipeline: the pin register feeds the top's logic, the third stage feeds the tiles
module rtu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic tile_rst_n
);

  logic [2:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_n};
  end

  assign core_rst_n = stage_q[0];
  assign tile_rst_n = stage_q[2];

endmodule
