// Handshake, reset and response checks on every port of rtu_top
module rtu_tb_monitor (
  input  logic          clk,
  input  logic          axi_clk,
  input  int unsigned   cycle,
  input  logic          armed,

  input  logic          rst_n,
  input  logic          axi_rst_n,

  input  logic          ray_ready,
  input  logic          fetch0_valid,
  input  logic          fetch0_ready,
  input  logic [29:0]   fetch0_addr,
  input  logic [8:0]    fetch0_tag,
  input  logic          fetch1_valid,
  input  logic          fetch1_ready,
  input  logic [29:0]   fetch1_addr,
  input  logic [8:0]    fetch1_tag,
  input  logic          fill0_valid,
  input  logic          fill0_ready,
  input  logic          fill0_last,
  input  logic          fill1_valid,
  input  logic          fill1_ready,
  input  logic          fill1_last,
  input  logic          hit_valid,
  input  logic          hit_ready,
  input  logic [255:0]  hit_data,

  input  logic          axi_awvalid,
  input  logic          axi_awready,
  input  logic          axi_wvalid,
  input  logic          axi_wready,
  input  logic          axi_bvalid,
  input  logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  input  logic          axi_arready,
  input  logic          axi_rvalid,
  input  logic          axi_rready,
  input  logic [31:0]   axi_rdata,
  input  logic [1:0]    axi_rresp,

  output int            fill_stalls,
  output int            boundary_stalls,
  output int            both_first_beats,
  output int            write_responses,
  output int            read_responses,
  output logic          write_pending,
  output logic          read_pending,
  output int            checks,
  output int            errors
);

  localparam int REPORT_LIMIT = 20;

  logic [2:0]   core_history;
  logic [2:0]   axi_history;
  int           core_low;
  int           core_low_before;
  int           axi_low;
  int           axi_low_before;
  logic         write_address_taken;
  logic         write_data_taken;

  logic         last_fetch0_wait;
  logic [38:0]  last_fetch0;
  logic         last_fetch1_wait;
  logic [38:0]  last_fetch1;
  logic         last_hit_wait;
  logic [255:0] last_hit;
  logic         last_b_wait;
  logic [1:0]   last_b;
  logic         last_r_wait;
  logic [33:0]  last_r;

  function automatic void report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    fill_stalls = 0;
    boundary_stalls = 0;
    both_first_beats = 0;
    write_responses = 0;
    read_responses = 0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    checks = 0;
    errors = 0;
    core_history = '0;
    axi_history = '0;
    core_low = 0;
    core_low_before = 0;
    axi_low = 0;
    axi_low_before = 0;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
    last_fetch0_wait = 1'b0;
    last_fetch0 = '0;
    last_fetch1_wait = 1'b0;
    last_fetch1 = '0;
    last_hit_wait = 1'b0;
    last_hit = '0;
    last_b_wait = 1'b0;
    last_b = '0;
    last_r_wait = 1'b0;
    last_r = '0;
  end

  // core clock ports
  always @(posedge clk) begin
    logic settled;
    logic quiet;

    core_history = {core_history[1:0], rst_n};
    core_low_before = core_low;
    core_low = rst_n ? 0 : core_low + 1;

    // A sample here shows the outputs of the edge before it. The reset is synchronous, so the first edge
    // that samples rst_n low idles every core port: they must be idle from the second sample of a reset
    // through the first sample after it.
    quiet = armed && (core_low >= 2 || (rst_n && core_low_before >= 2));
    if (quiet) begin
      checks++;
      if (ray_ready || fetch0_valid || fetch1_valid || fill0_ready || fill1_ready || hit_valid)
        report($sformatf("core reset asserted but ray_ready %b fetch0_valid %b fetch1_valid %b fill0_ready %b fill1_ready %b hit_valid %b",
                         ray_ready, fetch0_valid, fetch1_valid, fill0_ready, fill1_ready, hit_valid));
    end

    settled = armed && core_history == 3'b111;
    if (settled) begin
      checks++;
      if ($isunknown({ray_ready, fetch0_valid, fetch1_valid, fill0_ready, fill1_ready, hit_valid}))
        report("unknown value on a core control output");
      if (fetch0_valid && $isunknown({fetch0_addr, fetch0_tag}))
        report("unknown fetch0 address or tag");
      if (fetch1_valid && $isunknown({fetch1_addr, fetch1_tag}))
        report("unknown fetch1 address or tag");

      // valid holds until ready, with its data
      if (last_fetch0_wait) begin
        checks++;
        if (!fetch0_valid || {fetch0_addr, fetch0_tag} != last_fetch0)
          report($sformatf("fetch0 request %h changed or dropped before fetch0_ready", last_fetch0));
      end
      if (last_fetch1_wait) begin
        checks++;
        if (!fetch1_valid || {fetch1_addr, fetch1_tag} != last_fetch1)
          report($sformatf("fetch1 request %h changed or dropped before fetch1_ready", last_fetch1));
      end
      if (last_hit_wait) begin
        checks++;
        if (!hit_valid || hit_data != last_hit)
          report("hit record changed or dropped before hit_ready");
      end
    end

    // fill stalls in port-cycles, kept apart for the first sample after a core reset
    for (int port = 0; port < 2; port++) begin
      if (rst_n && (port == 0 ? fill0_valid && !fill0_ready : fill1_valid && !fill1_ready)) begin
        if (core_low_before > 0)
          boundary_stalls++;
        else
          fill_stalls++;
      end
    end
    if (!rst_n) begin
      fill_stalls = 0;
      boundary_stalls = 0;
    end

    if (rst_n && fill0_valid && fill0_ready && !fill0_last && fill1_valid && fill1_ready && !fill1_last)
      both_first_beats++;

    last_fetch0_wait = fetch0_valid && !fetch0_ready && rst_n;
    last_fetch0 = {fetch0_addr, fetch0_tag};
    last_fetch1_wait = fetch1_valid && !fetch1_ready && rst_n;
    last_fetch1 = {fetch1_addr, fetch1_tag};
    last_hit_wait = hit_valid && !hit_ready && rst_n;
    last_hit = hit_data;
  end

  // register port, on axi_clk edges
  always @(posedge clk) begin
    if (axi_clk) begin
      logic address_now;
      logic data_now;

      axi_history = {axi_history[1:0], axi_rst_n};
      axi_low_before = axi_low;
      axi_low = axi_rst_n ? 0 : axi_low + 1;

      if (armed && (axi_low >= 3 || (axi_rst_n && axi_low_before >= 3))) begin
        checks++;
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          report($sformatf("AXI reset asserted but awready %b wready %b arready %b bvalid %b rvalid %b",
                           axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end

      // new accesses wait while the core is in reset
      if (armed && axi_rst_n && core_low >= 6) begin
        checks++;
        if (axi_awready || axi_wready || axi_arready)
          report($sformatf("core reset asserted but awready %b wready %b arready %b", axi_awready, axi_wready, axi_arready));
      end

      if (armed && axi_history == 3'b111) begin
        checks++;
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
          report("unknown value on an AXI control output");
        if (axi_bvalid && $isunknown(axi_bresp))
          report("unknown bresp");
        if (axi_rvalid && $isunknown({axi_rdata, axi_rresp}))
          report("unknown rdata or rresp");
        if (last_b_wait) begin
          checks++;
          if (!axi_bvalid || axi_bresp != last_b)
            report("write response changed or dropped before bready");
        end
        if (last_r_wait) begin
          checks++;
          if (!axi_rvalid || {axi_rdata, axi_rresp} != last_r)
            report("read response changed or dropped before rready");
        end
      end

      if (!axi_rst_n) begin
        // an AXI reset drops every access in progress
        write_pending = 1'b0;
        read_pending = 1'b0;
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
      end else if (armed) begin
        // exactly one response for each access taken
        if (axi_bvalid && !write_pending) begin
          checks++;
          report($sformatf("bvalid with no write outstanding (bresp %0d)", axi_bresp));
        end
        if (axi_rvalid && !read_pending) begin
          checks++;
          report($sformatf("rvalid with no read outstanding (rdata %h rresp %0d)", axi_rdata, axi_rresp));
        end
        if (axi_bvalid && axi_bready && write_pending) begin
          write_pending = 1'b0;
          write_responses++;
        end
        if (axi_rvalid && axi_rready && read_pending) begin
          read_pending = 1'b0;
          read_responses++;
        end
        address_now = axi_awvalid && axi_awready;
        data_now = axi_wvalid && axi_wready;
        if ((address_now || data_now) && write_pending)
          report("write taken while the previous write has no response");
        if (address_now)
          write_address_taken = 1'b1;
        if (data_now)
          write_data_taken = 1'b1;
        if (write_address_taken && write_data_taken) begin
          write_pending = 1'b1;
          write_address_taken = 1'b0;
          write_data_taken = 1'b0;
        end
        if (axi_arvalid && axi_arready) begin
          if (read_pending)
            report("read taken while the previous read has no response");
          read_pending = 1'b1;
        end
      end

      last_b_wait = axi_bvalid && !axi_bready && axi_rst_n;
      last_b = axi_bresp;
      last_r_wait = axi_rvalid && !axi_rready && axi_rst_n;
      last_r = {axi_rdata, axi_rresp};
    end
  end

endmodule
