// AXI4-Lite master working through a ring of commands
module rtu_tb_axi (
  input  logic          clk,
  input  logic          axi_clk,
  input  int unsigned   cycle,
  input  logic          axi_rst_n,
  input  logic          reset_request,
  input  logic          random_ready,
  input  logic          hold_response,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [7:0]    axi_awaddr,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [31:0]   axi_wdata,
  output logic [3:0]    axi_wstrb,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [7:0]    axi_araddr,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [31:0]   axi_rdata,
  input  logic [1:0]    axi_rresp,

  input  int            issued,
  output int            done,
  output logic          taken
);

  localparam int RING = 256;
  localparam int TIMEOUT = 400;

  // command kinds and outcomes
  localparam int READ = 1;
  localparam int WRITE = 2;
  localparam int WRITE_READ = 3;
  localparam int FINISHED = 1;
  localparam int DROPPED = 2;
  localparam int TIMED_OUT = 3;

  // written by the caller before it raises issued
  int            kind [0:RING-1];
  logic [7:0]    address [0:RING-1];
  logic [31:0]   data [0:RING-1];

  // written here
  int            status [0:RING-1];
  logic [1:0]    bresp [0:RING-1];
  logic [1:0]    rresp [0:RING-1];
  logic [31:0]   rdata [0:RING-1];
  int unsigned   start_cycle [0:RING-1];
  int unsigned   write_cycle [0:RING-1];
  int unsigned   read_cycle [0:RING-1];
  int unsigned   response_seen [0:RING-1];
  int unsigned   finish_cycle [0:RING-1];

  logic          busy;
  int            current;
  logic          need_write;
  logic          need_read;
  logic          address_done;
  logic          data_done;
  logic          write_done;
  logic          read_address_done;
  logic          read_done;
  logic          response_noted;

  initial begin
    done = 0;
    busy = 1'b0;
    taken = 1'b0;
    current = 0;
    need_write = 1'b0;
    need_read = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    write_done = 1'b0;
    read_address_done = 1'b0;
    read_done = 1'b0;
    response_noted = 1'b0;
  end

  always @(posedge clk) begin
    if (axi_clk) begin
      int slot;

      // Handshakes at this edge count even when our reset starts here, since the unit still saw its reset high.
      slot = current % RING;
      if (busy && axi_rst_n) begin
        if (axi_awvalid && axi_awready) begin
          address_done = 1'b1;
          axi_awvalid <= 1'b0;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1'b1;
          axi_wvalid <= 1'b0;
        end
        if (axi_arvalid && axi_arready) begin
          read_address_done = 1'b1;
          read_cycle[slot] = cycle;
          axi_arvalid <= 1'b0;
        end
        if (address_done && data_done && write_cycle[slot] == 0)
          write_cycle[slot] = cycle;
        if (!response_noted && ((need_write && axi_bvalid) || (need_read && axi_rvalid))) begin
          response_noted = 1'b1;
          response_seen[slot] = cycle;
        end
        if (need_write && address_done && data_done && axi_bvalid && axi_bready && !write_done) begin
          write_done = 1'b1;
          bresp[slot] = axi_bresp;
        end
        if (need_read && read_address_done && axi_rvalid && axi_rready && !read_done) begin
          read_done = 1'b1;
          rresp[slot] = axi_rresp;
          rdata[slot] = axi_rdata;
        end
        if ((!need_write || write_done) && (!need_read || read_done)) begin
          status[slot] = FINISHED;
          finish_cycle[slot] = cycle;
          busy = 1'b0;
          done = current + 1;
        end
      end

      if (reset_request) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_bready <= 1'b0;
        axi_rready <= 1'b0;
        if (busy) begin
          status[slot] = DROPPED;
          finish_cycle[slot] = cycle;
          busy = 1'b0;
          done = current + 1;
        end
      end else begin
        if (busy && cycle - start_cycle[slot] > TIMEOUT) begin
          status[slot] = TIMED_OUT;
          finish_cycle[slot] = cycle;
          busy = 1'b0;
          done = current + 1;
          axi_awvalid <= 1'b0;
          axi_wvalid <= 1'b0;
          axi_arvalid <= 1'b0;
        end

        // next command
        if (!busy && done < issued) begin
          current = done;
          slot = current % RING;
          need_write = kind[slot] == WRITE || kind[slot] == WRITE_READ;
          need_read = kind[slot] == READ || kind[slot] == WRITE_READ;
          address_done = 1'b0;
          data_done = 1'b0;
          write_done = 1'b0;
          read_address_done = 1'b0;
          read_done = 1'b0;
          response_noted = 1'b0;
          status[slot] = 0;
          bresp[slot] = 2'd3;
          rresp[slot] = 2'd3;
          rdata[slot] = '0;
          start_cycle[slot] = cycle;
          write_cycle[slot] = 0;
          read_cycle[slot] = 0;
          response_seen[slot] = 0;
          finish_cycle[slot] = 0;
          busy = 1'b1;
          axi_awvalid <= need_write;
          axi_awaddr <= address[slot];
          axi_wvalid <= need_write;
          axi_wdata <= data[slot];
          axi_wstrb <= 4'hf;
          axi_arvalid <= need_read;
          axi_araddr <= address[slot];
        end

        if (hold_response) begin
          axi_bready <= 1'b0;
          axi_rready <= 1'b0;
        end else begin
          axi_bready <= !random_ready || $urandom_range(0, 2) != 0;
          axi_rready <= !random_ready || $urandom_range(0, 2) != 0;
        end
      end
      taken = busy && ((need_write && address_done && data_done) || (need_read && read_address_done));
    end
  end

endmodule
