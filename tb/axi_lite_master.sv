// AXI4-Lite bench master
module axi_lite_master
  import bae_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  longint      cycle,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int RESPONSE_LIMIT = 28;
  localparam int HANDSHAKE_TIMEOUT = 400;

  // After rst_n asserts the slave can still complete a handshake at the first
  // four aclk edges. The core leaves reset on the third clk edge after rst_n
  // rises, and the ready outputs stay low for three aclk edges after that.
  localparam int CORE_RESET_TAKEN_EDGES = 4;
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int CORE_QUIET_EDGES = 3;

  int errors = 0;
  bit monitor_on = 0;
  bit quiet = 0;
  longint accesses = 0;
  longint worst_latency = 0;

  // values seen just before each rising edge of axi_clk
  logic seen_awready = 0;
  logic seen_wready = 0;
  logic seen_bvalid = 0;
  logic [1:0] seen_bresp = 0;
  logic seen_arready = 0;
  logic seen_rvalid = 0;
  logic [31:0] seen_rdata = 0;
  logic [1:0] seen_rresp = 0;
  logic seen_axi_reset_n = 0;

  real edge_time = -1.0;
  bit write_outstanding = 0;
  bit read_outstanding = 0;

  // core reset, counted in edges from its assertion and from the core's release
  int core_reset_edges = 1000;
  int core_release_edges = 0;
  int core_out_edges = 0;
  real core_out_time = 1.0e30;
  bit write_taken_in_reset = 0;
  bit read_taken_in_reset = 0;
  bit write_held_at_reset = 0;
  bit read_held_at_reset = 0;
  int latest_taken_in_reset = 0;
  int earliest_taken_after_reset = 1000;

  // requests from the bench, served one at a time by a single process
  bit req_pending = 0;
  int req_kind = 0;
  logic [15:0] req_address = 0;
  logic [31:0] req_data = 0;
  logic [3:0] req_strobes = 0;
  logic [15:0] req_read_address = 0;
  logic [1:0] res_response = 0;
  logic [1:0] res_read_response = 0;
  logic [31:0] res_data = 0;
  longint res_lo = 0;
  longint res_hi = 0;
  longint res_read_lo = 0;
  longint res_read_hi = 0;
  bit res_aborted = 0;
  bit res_in_reset = 0;
  bit res_read_in_reset = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 1;
    arvalid = 0;
    araddr = 0;
    rready = 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d axi: %s", cycle, message);
  endfunction

  // capture slave outputs half a core cycle before the edge
  always @(negedge clk) begin
    seen_awready <= awready;
    seen_wready <= wready;
    seen_bvalid <= bvalid;
    seen_bresp <= bresp;
    seen_arready <= arready;
    seen_rvalid <= rvalid;
    seen_rdata <= rdata;
    seen_rresp <= rresp;
    seen_axi_reset_n <= axi_reset_n;
  end

  // restart the core reset counts at each assertion
  always @(negedge core_reset_n) begin
    core_reset_edges = 0;
    core_release_edges = 0;
    core_out_edges = 0;
    core_out_time = 1.0e30;
    write_held_at_reset = write_outstanding;
    read_held_at_reset = read_outstanding;
  end

  // find the clk edge at which the core leaves reset
  always @(posedge clk) begin
    if (core_reset_n && core_release_edges < CORE_RELEASE_EDGES) begin
      core_release_edges++;
      if (core_release_edges == CORE_RELEASE_EDGES) core_out_time = $realtime;
    end
  end

  // check the slave at every edge
  always @(posedge axi_clk) begin
    bit taken_in_reset;
    bit ready_barred;
    edge_time = $realtime;

    // An edge that coincides with the core's release is not counted after it.
    if (core_reset_edges < 1000) core_reset_edges++;
    if ($realtime > core_out_time && core_out_edges < 1000) core_out_edges++;
    taken_in_reset = core_reset_edges <= CORE_RESET_TAKEN_EDGES;
    ready_barred = !taken_in_reset && core_out_edges <= CORE_QUIET_EDGES;

    if (monitor_on) begin
      if (seen_awready != seen_wready) fail("awready and wready differ");
      if (seen_awready && !(awvalid && wvalid)) fail("awready without awvalid and wvalid");
      if (seen_arready && !arvalid) fail("arready without arvalid");
      if (!seen_axi_reset_n && (seen_awready || seen_wready || seen_arready))
        fail("a ready output is high during the AXI reset");
      if (ready_barred && (seen_awready || seen_wready || seen_arready))
        fail($sformatf("a ready output is high %0d aclk edges after rst_n asserted, %0d after the core left reset",
                       core_reset_edges, core_out_edges));
      if (!seen_axi_reset_n && (seen_bvalid || seen_rvalid)) fail("a response is valid during the AXI reset");
      if (seen_bvalid && !write_outstanding) fail("write response without a write in progress");
      if (seen_rvalid && !read_outstanding) fail("read response without a read in progress");
      if (seen_arready && write_outstanding) fail("read accepted while a write response is owed");
      if (seen_awready && read_outstanding) fail("write accepted while a read response is owed");
      if (seen_arready && seen_awready) fail("read and write accepted together");

      // An access taken after rst_n asserted, or answered after the reset has
      // reached the slave, must end with SLVERR.
      if (seen_bvalid && write_taken_in_reset && seen_bresp != RESP_SLVERR)
        fail($sformatf("write taken in the first aclk edges after rst_n asserted answered %b", seen_bresp));
      if (seen_rvalid && read_taken_in_reset && (seen_rresp != RESP_SLVERR || seen_rdata != 0))
        fail($sformatf("read taken in the first aclk edges after rst_n asserted answered %b with %h", seen_rresp,
                       seen_rdata));
      if (seen_bvalid && write_held_at_reset && !taken_in_reset && seen_bresp != RESP_SLVERR)
        fail($sformatf("write held at rst_n answered %b %0d aclk edges after the assertion", seen_bresp,
                       core_reset_edges));
      if (seen_rvalid && read_held_at_reset && !taken_in_reset && seen_rresp != RESP_SLVERR)
        fail($sformatf("read held at rst_n answered %b %0d aclk edges after the assertion", seen_rresp,
                       core_reset_edges));
    end

    // follow the accesses in progress
    if (seen_bvalid && bready) begin
      write_outstanding = 0;
      write_taken_in_reset = 0;
      write_held_at_reset = 0;
    end
    if (seen_rvalid && rready) begin
      read_outstanding = 0;
      read_taken_in_reset = 0;
      read_held_at_reset = 0;
    end
    if (seen_awready && awvalid && wvalid) begin
      write_outstanding = 1;
      write_taken_in_reset = taken_in_reset;
    end
    if (seen_arready && arvalid) begin
      read_outstanding = 1;
      read_taken_in_reset = taken_in_reset;
    end

    // edges of the first and last handshakes around a core reset
    if ((seen_awready && awvalid && wvalid) || (seen_arready && arvalid)) begin
      if (taken_in_reset && core_reset_edges > latest_taken_in_reset) latest_taken_in_reset = core_reset_edges;
      if (!taken_in_reset && core_out_edges < earliest_taken_after_reset) earliest_taken_after_reset = core_out_edges;
    end
    if (!seen_axi_reset_n) begin
      write_outstanding = 0;
      read_outstanding = 0;
      write_taken_in_reset = 0;
      read_taken_in_reset = 0;
      write_held_at_reset = 0;
      read_held_at_reset = 0;
    end
  end

  // step to the drive slot after the next edge
  task automatic next_edge();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic align();
    if ($realtime != edge_time + 1.0) next_edge();
  endtask

  task automatic drop_requests();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  endtask

  function automatic void note_latency(input longint accepted, input longint answered, input string what);
    longint latency;
    latency = answered - 2 - accepted;
    accesses++;
    if (latency > worst_latency) worst_latency = latency;
    if (latency > RESPONSE_LIMIT) fail($sformatf("%s answered %0d cycles after acceptance", what, latency));
  endfunction

  // one write; lo and hi bound the cycles in which it can take effect
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, output longint lo, output longint hi, output bit aborted);
    int waited;
    aborted = 0;
    response = RESP_SLVERR;
    lo = -1;
    hi = -1;
    align();
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobes;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!seen_axi_reset_n || !axi_reset_n) begin
        aborted = 1;
        break;
      end
      if (seen_awready) begin
        lo = cycle - 1;
        break;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("write to %h never accepted", address));
        aborted = 1;
        break;
      end
    end
    #1;
    awvalid = 0;
    wvalid = 0;
    if (aborted) return;
    res_in_reset = write_taken_in_reset;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!seen_axi_reset_n || !axi_reset_n) begin
        aborted = 1;
        break;
      end
      if (seen_bvalid) begin
        response = seen_bresp;
        hi = cycle;
        break;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("write to %h never answered", address));
        aborted = 1;
        break;
      end
    end
    #1;
    if (!aborted) note_latency(lo + 1, hi, $sformatf("write to %h", address));
  endtask

  // one read
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output longint lo, output longint hi, output bit aborted);
    int waited;
    aborted = 0;
    data = 0;
    response = RESP_SLVERR;
    lo = -1;
    hi = -1;
    align();
    arvalid = 1;
    araddr = address;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!seen_axi_reset_n || !axi_reset_n) begin
        aborted = 1;
        break;
      end
      if (seen_arready) begin
        lo = cycle - 1;
        break;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("read of %h never accepted", address));
        aborted = 1;
        break;
      end
    end
    #1;
    arvalid = 0;
    if (aborted) return;
    res_in_reset = read_taken_in_reset;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!seen_axi_reset_n || !axi_reset_n) begin
        aborted = 1;
        break;
      end
      if (seen_rvalid) begin
        data = seen_rdata;
        response = seen_rresp;
        hi = cycle;
        break;
      end
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail($sformatf("read of %h never answered", address));
        aborted = 1;
        break;
      end
    end
    #1;
    if (!aborted) note_latency(lo + 1, hi, $sformatf("read of %h", address));
  endtask

  // a write and a read offered in the same cycle; the write must go first
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address, output logic [31:0] read_data,
                                output logic [1:0] write_response, output logic [1:0] read_response,
                                output longint write_lo, output longint write_hi,
                                output longint read_lo, output longint read_hi);
    bit write_done;
    bit read_done;
    bit write_answered;
    int waited;
    write_done = 0;
    read_done = 0;
    write_answered = 0;
    read_data = 0;
    write_response = RESP_SLVERR;
    read_response = RESP_SLVERR;
    write_lo = -1;
    write_hi = -1;
    read_lo = -1;
    read_hi = -1;
    align();
    awvalid = 1;
    awaddr = write_address;
    wvalid = 1;
    wdata = data;
    wstrb = 4'hF;
    arvalid = 1;
    araddr = read_address;
    waited = 0;
    while (!(write_answered && read_done)) begin
      @(posedge axi_clk);
      if (awvalid && seen_awready) begin
        write_lo = cycle - 1;
        write_done = 1;
      end
      if (arvalid && seen_arready) begin
        if (!write_done) fail("the read was taken before the write offered with it");
        read_lo = cycle - 1;
      end
      if (seen_bvalid && write_done && !write_answered) begin
        write_response = seen_bresp;
        write_hi = cycle;
        write_answered = 1;
      end
      if (seen_rvalid) begin
        if (!write_answered) fail("the read was answered before the write offered with it");
        read_data = seen_rdata;
        read_response = seen_rresp;
        read_hi = cycle;
        read_done = 1;
      end
      #1;
      if (write_done && write_lo == cycle - 1) res_in_reset = write_taken_in_reset;
      if (read_lo >= 0 && read_lo == cycle - 1) res_read_in_reset = read_taken_in_reset;
      if (write_done) begin
        awvalid = 0;
        wvalid = 0;
      end
      if (read_lo >= 0) arvalid = 0;
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        fail("write and read offered together never completed");
        drop_requests();
        break;
      end
    end
    if (write_answered) note_latency(write_lo + 1, write_hi, "write offered with a read");
    if (read_done) note_latency(read_lo + 1, read_hi, "read offered with a write");
  endtask

  // serve the requests
  initial begin
    forever begin
      wait (req_pending);
      res_in_reset = 0;
      res_read_in_reset = 0;
      case (req_kind)
        0: read(req_address, res_data, res_response, res_lo, res_hi, res_aborted);
        1: write(req_address, req_data, req_strobes, res_response, res_lo, res_hi, res_aborted);
        default: begin
          write_and_read(req_address, req_data, req_read_address, res_data, res_response, res_read_response, res_lo,
                         res_hi, res_read_lo, res_read_hi);
          res_aborted = 0;
        end
      endcase
      req_pending = 0;
    end
  end

endmodule
