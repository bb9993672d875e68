// No control output of rtu_top is X or Z in the 200 cycles after reset
`timescale 1ps/1ps

module four_state_tb import rtu_pkg::*;;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int OUTPUTS = 11;

  // clocks, rising together
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #625 clk = ~clk;
  always #1250 axi_clk = ~axi_clk;

  // idle inputs
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic [511:0] ray_data = '0;
  logic fetch0_ready = 1'b1;
  logic fetch1_ready = 1'b1;
  logic fill0_valid = 1'b0;
  logic [511:0] fill0_data = '0;
  logic [8:0] fill0_tag = '0;
  logic fill0_last = 1'b0;
  logic fill1_valid = 1'b0;
  logic [511:0] fill1_data = '0;
  logic [8:0] fill1_tag = '0;
  logic fill1_last = 1'b0;
  logic hit_ready = 1'b1;
  logic axi_awvalid = 1'b0;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [7:0] axi_araddr = '0;
  logic axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic ray_ready;
  logic fetch0_valid;
  logic [29:0] fetch0_addr;
  logic [8:0] fetch0_tag;
  logic fetch1_valid;
  logic [29:0] fetch1_addr;
  logic [8:0] fetch1_tag;
  logic fill0_ready;
  logic fill1_ready;
  logic hit_valid;
  logic [255:0] hit_data;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu_top dut (.*);

  // control outputs in report order
  logic [OUTPUTS-1:0] control;

  assign control = {ray_ready, fetch0_valid, fetch1_valid, fill0_ready, fill1_ready, hit_valid,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  string names [OUTPUTS] = '{"ray_ready", "fetch0_valid", "fetch1_valid", "fill0_ready", "fill1_ready",
                             "hit_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
                             "axi_rvalid"};

  int first_bad [OUTPUTS];
  logic bad_value [OUTPUTS];
  int passed = 0;
  int failed = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_bad[i] = -1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    // sample mid-cycle, away from both clock edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (first_bad[i] < 0 && (control[OUTPUTS-1-i] === 1'bx || control[OUTPUTS-1-i] === 1'bz)) begin
          first_bad[i] = cycle;
          bad_value[i] = control[OUTPUTS-1-i];
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_bad[i] < 0) begin
        $display("PASS %s known for %0d cycles after reset", names[i], CHECK_CYCLES);
        passed++;
      end else begin
        $display("FAIL %s is %b at cycle %0d after reset", names[i], bad_value[i], first_bad[i]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
