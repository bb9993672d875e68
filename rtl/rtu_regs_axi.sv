// AXI4-Lite side of the register block, in the axi_clk domain.
// Each channel waits until its registered valids are high, raises its ready for
// one cycle, which makes the transfer certain, and then passes the access to the
// core as a request id that the core echoes. A response is taken from the core once
// the echo matches, or is SLVERR while the core reset is seen.
module rtu_regs_axi import rtu_pkg::*; (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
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

  output logic        write_pending,
  output logic        write_req_id,
  output logic [5:0]  write_word,
  output logic [31:0] write_data,
  input  logic        write_ack_id,
  input  logic        write_error,
  output logic        read_pending,
  output logic        read_req_id,
  output logic [5:0]  read_word,
  input  logic        read_ack_id,
  input  logic        read_error,
  input  logic [31:0] read_data);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic core_reset;
  logic aw_valid_q;
  logic w_valid_q;
  logic ar_valid_q;
  logic write_ready;
  logic write_idle;
  logic write_answered;
  logic write_failed;
  logic read_ready;
  logic read_idle;
  logic read_answered;
  logic read_failed;

  assign core_reset = !core_rst_n;

  // input registers
  always_ff @(posedge axi_clk) begin
    aw_valid_q <= axi_awvalid;
    w_valid_q <= axi_wvalid;
    ar_valid_q <= axi_arvalid;
  end

  // Registers sit on word addresses, so address bits 1:0 are not decoded.
  always_ff @(posedge axi_clk)
    if (write_ready) begin
      write_word <= axi_awaddr[7:2];
      write_data <= axi_wdata;
    end

  always_ff @(posedge axi_clk)
    if (read_ready)
      read_word <= axi_araddr[7:2];

  // write channel
  assign write_idle = !write_ready && !write_pending && !axi_bvalid;
  assign write_answered = (write_ready && core_reset) || (write_pending && (core_reset || write_ack_id == write_req_id));
  assign write_failed = core_reset || write_error;

  // The raw reset pin clears the handshake directly, so a transfer in the edge where
  // the master also enters reset is dropped on both sides. bready goes straight into
  // bvalid because a registered bready would see the handshake a cycle late.
  always_ff @(posedge axi_clk)
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= write_idle && aw_valid_q && w_valid_q && !core_reset;

      if (write_ready && !core_reset)
        write_pending <= 1'b1;
      else if (write_answered)
        write_pending <= 1'b0;

      if (write_answered)
        axi_bvalid <= 1'b1;
      else if (axi_bready)
        axi_bvalid <= 1'b0;

      if (write_answered)
        axi_bresp <= write_failed ? RESP_SLVERR : RESP_OKAY;
    end

  // Issue against the core's current echo, so a stale echo left by a reset of
  // either side can never complete the next access.
  always_ff @(posedge axi_clk)
    if (write_ready && !core_reset)
      write_req_id <= !write_ack_id;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // read channel
  assign read_idle = !read_ready && !read_pending && !axi_rvalid;
  assign read_answered = (read_ready && core_reset) || (read_pending && (core_reset || read_ack_id == read_req_id));
  assign read_failed = core_reset || read_error;

  always_ff @(posedge axi_clk)
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      read_ready <= read_idle && ar_valid_q && !core_reset;

      if (read_ready && !core_reset)
        read_pending <= 1'b1;
      else if (read_answered)
        read_pending <= 1'b0;

      if (read_answered)
        axi_rvalid <= 1'b1;
      else if (axi_rready)
        axi_rvalid <= 1'b0;

      if (read_answered)
        axi_rresp <= read_failed ? RESP_SLVERR : RESP_OKAY;
    end

  always_ff @(posedge axi_clk)
    if (read_ready && !core_reset)
      read_req_id <= !read_ack_id;

  always_ff @(posedge axi_clk)
    if (read_answered)
      axi_rdata <= read_failed ? '0 : read_data;

  assign axi_arready = read_ready;

endmodule
