// Wrapper of the 64x256 single-port SRAM macro
module rtu_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata);

  fakeram7_64x256 u_macro (
    .rd_out (rdata),
    .addr_in (addr),
    .we_in (we),
    .wd_in (wdata),
    .clk (clk),
    .ce_in (ce));

endmodule
