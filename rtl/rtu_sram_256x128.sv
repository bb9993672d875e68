// Wrapper of the 256x128 single-port SRAM macro
module rtu_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata);

  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in (addr),
    .we_in (we),
    .wd_in (wdata),
    .clk (clk),
    .ce_in (ce));

endmodule
