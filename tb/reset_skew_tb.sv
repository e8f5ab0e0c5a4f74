// Reset-domain crossing bench
module reset_skew_tb;

  import bae_pkg::*;
  import bae_tb_pkg::*;

  localparam int RESPONSE_LIMIT = 32;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam logic [31:0] ID_VALUE = {16'hBAE0, 8'h01, 4'h0, 4'(INTERP_ORDER)};
  localparam logic [31:0] STEP_BEFORE = 32'h0844_4444;
  localparam logic [31:0] STEP_WRITTEN = 32'h0855_5555;
  localparam logic [31:0] LIMIT_WRITTEN = 32'h0000_1234;

  // clock
  logic clk = 0;
  real period_ns = 8.333;
  longint cycle = 0;

  initial begin
    longint edges;
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    edges = 0;
    forever begin
      edges++;
      next_edge = edges * period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // pins
  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic        axi_clk;
  logic [3:0]  fr_ready;
  logic [3:0]  ps_valid;
  logic [3:0][36:0] ps_data;
  logic [3:0]  ps_dwell;
  logic        awvalid = 0;
  logic        awready;
  logic [15:0] awaddr = 0;
  logic        wvalid = 0;
  logic        wready;
  logic [31:0] wdata = 0;
  logic [3:0]  wstrb = 0;
  logic        bvalid;
  logic        bready = 1;
  logic [1:0]  bresp;
  logic        arvalid = 0;
  logic        arready;
  logic [15:0] araddr = 0;
  logic        rvalid;
  logic        rready = 1;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [7:0]  scan_out;

  bangor_bae dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .fr0_valid     (1'b0),
    .fr0_ready     (fr_ready[0]),
    .fr0_data      (32'd0),
    .fr0_beam      (3'd0),
    .fr1_valid     (1'b0),
    .fr1_ready     (fr_ready[1]),
    .fr1_data      (32'd0),
    .fr1_beam      (3'd0),
    .fr2_valid     (1'b0),
    .fr2_ready     (fr_ready[2]),
    .fr2_data      (32'd0),
    .fr2_beam      (3'd0),
    .fr3_valid     (1'b0),
    .fr3_ready     (fr_ready[3]),
    .fr3_data      (32'd0),
    .fr3_beam      (3'd0),
    .ps0_valid     (ps_valid[0]),
    .ps0_data      (ps_data[0]),
    .ps0_dwell     (ps_dwell[0]),
    .ps1_valid     (ps_valid[1]),
    .ps1_data      (ps_data[1]),
    .ps1_dwell     (ps_dwell[1]),
    .ps2_valid     (ps_valid[2]),
    .ps2_data      (ps_data[2]),
    .ps2_dwell     (ps_dwell[2]),
    .ps3_valid     (ps_valid[3]),
    .ps3_data      (ps_data[3]),
    .ps3_dwell     (ps_dwell[3]),
    .axi_clk       (axi_clk),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .tod_ref       (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  string scenario = "bring-up";
  int errors = 0;

  function automatic void fail_in(input string name, input string message);
    errors++;
    $display("reset_skew: FAIL %s: %s", name, message);
  endfunction

  function automatic void fail(input string message);
    fail_in(scenario, message);
  endfunction

  // ---------------------------------------------------------------
  // AXI4-Lite at the pins
  // ---------------------------------------------------------------

  // pins half a core cycle before each edge
  logic seen_awvalid = 0;
  logic seen_awready = 0;
  logic seen_wvalid = 0;
  logic seen_wready = 0;
  logic seen_bvalid = 0;
  logic [1:0] seen_bresp = 0;
  logic seen_arvalid = 0;
  logic seen_arready = 0;
  logic seen_rvalid = 0;
  logic [31:0] seen_rdata = 0;
  logic [1:0] seen_rresp = 0;
  logic seen_axi_rst_n = 0;
  logic seen_core_rst_n = 0;

  always @(negedge clk) begin
    seen_awvalid <= awvalid;
    seen_awready <= awready;
    seen_wvalid <= wvalid;
    seen_wready <= wready;
    seen_bvalid <= bvalid;
    seen_bresp <= bresp;
    seen_arvalid <= arvalid;
    seen_arready <= arready;
    seen_rvalid <= rvalid;
    seen_rdata <= rdata;
    seen_rresp <= rresp;
    seen_axi_rst_n <= axi_rst_n;
    seen_core_rst_n <= dut.core_rst_n;
  end

  // Count every handshake and response. The AXI reset drops what the slave
  // owes, so a response after it with nothing owed is a late one.
  bit monitor_on = 0;
  int writes_owed = 0;
  int reads_owed = 0;
  longint accepted_cycle = -1;
  bit accepted_in_core_reset = 0;
  bit access_accepted = 0;
  bit access_answered = 0;
  logic [1:0] answer_response = 0;
  logic [31:0] answer_data = 0;
  longint answer_cycle = -1;

  always @(posedge axi_clk) begin
    if (!monitor_on) begin
      writes_owed = 0;
      reads_owed = 0;
    end else if (!seen_axi_rst_n) begin
      writes_owed = 0;
      reads_owed = 0;
    end else begin
      if (seen_bvalid && bready) begin
        if (writes_owed == 0) fail($sformatf("write response %b in cycle %0d without an accepted write", seen_bresp, cycle));
        writes_owed = 0;
        access_answered = 1;
        answer_response = seen_bresp;
        answer_cycle = cycle;
      end
      if (seen_rvalid && rready) begin
        if (reads_owed == 0) fail($sformatf("read response %b in cycle %0d without an accepted read", seen_rresp, cycle));
        reads_owed = 0;
        access_answered = 1;
        answer_response = seen_rresp;
        answer_data = seen_rdata;
        answer_cycle = cycle;
      end
      if (seen_awvalid && seen_awready && seen_wvalid && seen_wready) begin
        writes_owed++;
        access_accepted = 1;
        accepted_cycle = cycle;
        accepted_in_core_reset = !seen_core_rst_n;
      end
      if (seen_arvalid && seen_arready) begin
        reads_owed++;
        access_accepted = 1;
        accepted_cycle = cycle;
        accepted_in_core_reset = !seen_core_rst_n;
      end
    end
  end

  // Offer one access, and wait a bounded time for its handshake and
  // response. The host is reset with the slave, so it drops the access when
  // axi_rst_n asserts.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output bit accepted,
                        output bit answered, output logic [1:0] response, output logic [31:0] value);
    int waited;
    @(posedge axi_clk);
    #1;
    access_accepted = 0;
    access_answered = 0;
    if (write) begin
      awvalid = 1;
      awaddr = address;
      wvalid = 1;
      wdata = data;
      wstrb = 4'hF;
    end else begin
      arvalid = 1;
      araddr = address;
    end

    waited = 0;
    while (!access_accepted && waited < RESPONSE_LIMIT && axi_rst_n) begin
      @(posedge axi_clk);
      #1;
      waited++;
    end
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;

    waited = 0;
    while (access_accepted && !access_answered && waited < RESPONSE_LIMIT && axi_rst_n) begin
      @(posedge axi_clk);
      #1;
      waited++;
    end
    accepted = access_accepted && axi_rst_n;
    answered = access_answered && axi_rst_n;
    response = answer_response;
    value = answer_data;
  endtask

  // read a register that must answer OKAY with a known value
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    access(0, address, 0, accepted, answered, response, value);
    if (!accepted) fail($sformatf("%s: read of %h not accepted within %0d aclk cycles", what, address, RESPONSE_LIMIT));
    else if (!answered) fail($sformatf("%s: read of %h not answered within %0d aclk cycles", what, address, RESPONSE_LIMIT));
    else if (response != RESP_OKAY || value != expected)
      fail($sformatf("%s: read of %h gave %h with response %b, expected %h", what, address, value, response, expected));
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    access(1, address, data, accepted, answered, response, value);
    if (!answered || response != RESP_OKAY)
      fail($sformatf("write of %h to %h: accepted %0d, answered %0d, response %b", data, address, accepted, answered,
                     response));
  endtask

  // ---------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------

  // the specification's minimum lengths, unless longer ones are asked for
  int core_reset_cycles = 2;
  int axi_reset_cycles = 4;
  longint assert_cycle = -1;

  task automatic bring_up();
    rst_n = 0;
    axi_rst_n = 0;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    repeat (16) @(posedge clk);
    #2;
    rst_n = 1;
    axi_rst_n = 1;
    repeat (24) @(posedge clk);
    monitor_on = 1;
    expect_read(ADDR_ID, ID_VALUE, "first read after both resets");
  endtask

  // hold a reset low, asserted between edges
  task automatic core_reset_pulse();
    assert_cycle = cycle;
    rst_n = 0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #2;
        rst_n = 1;
      end
    join_none
  endtask

  task automatic axi_reset_pulse();
    assert_cycle = cycle;
    axi_rst_n = 0;
    fork
      begin
        repeat (axi_reset_cycles) @(posedge clk);
        #2;
        axi_rst_n = 1;
      end
    join_none
  endtask

  // step to 2 ns after the core edge that opens the last cycle before an aclk edge
  task automatic before_aclk_edge();
    do begin
      @(posedge clk);
      #2;
    end while (axi_clk);
  endtask

  // an access offered after the reset must complete normally
  task automatic access_after_reset();
    while (!rst_n || !axi_rst_n) @(posedge clk);
    expect_read(ADDR_ID, ID_VALUE, "first read after the reset");
  endtask

  // every completed handshake must have had its response by now
  task automatic check_nothing_owed();
    repeat (4) @(posedge axi_clk);
    if (writes_owed != 0 || reads_owed != 0)
      fail($sformatf("a handshake completed in cycle %0d and was never answered", accepted_cycle));
  endtask

  // ---------------------------------------------------------------
  // skew model
  // ---------------------------------------------------------------

  // A zero-delay simulation clears every register at the instant a reset
  // asserts, where silicon delivers the assertion to each register's D pin at
  // a slightly different time. Each scenario splits the registers that read
  // across the crossing in two. The early group sees the assertion at once, as
  // the RTL does. The late group sees it one edge later: at the first edge of
  // its clock after the assertion, each late register captures the value it
  // would have captured with the reset still inactive. The bench computes that
  // value from its next-state terms, read hierarchically just before the
  // assertion, forces it 0.1 ns after the edge and releases it at the next
  // falling clk edge, after which the register keeps it until its next edge.
  // The reset is always asserted in the cycle that ends at the reading edge,
  // so no edge of the reading clock falls between the snapshot and the
  // capture.
  //
  // A register that reads neither the other domain's reset nor a register
  // that it clears asynchronously captures the same value either way, so
  // every late value is compared with the RTL's own capture first.

  logic late_bvalid;
  logic late_rvalid;
  logic late_error;
  logic [31:0] late_rdata;
  logic late_awready;
  logic late_wready;
  logic late_access_valid;
  logic late_busy;
  logic late_access_write;
  logic [9:0] late_access_address;
  logic [31:0] late_write_data;
  logic late_access_global;
  logic late_access_table;
  logic late_access_channel;
  logic late_access_plan;
  logic late_access_error;

  function automatic void compare_late(input string name, input logic [31:0] late_value, input logic [31:0] captured);
    $display("reset_skew: %s late %s %h, the RTL captured %h", scenario, name, late_value, captured);
    if (late_value !== captured) fail($sformatf("%s captured %h at the assertion, %h without it", name, captured, late_value));
  endfunction

  // check that a released register keeps its value until its next edge
  function automatic void check_kept(input string name, input logic [31:0] late_value, input logic [31:0] now);
    if (late_value !== now) fail($sformatf("bench: %s lost its forced value at the release", name));
  endfunction

  // responses of the slave before a core reset, the core taken as up
  task automatic snapshot_responses();
    logic answer;
    answer = dut.u_axi_slave.answer;
    late_bvalid = answer ? dut.u_axi_slave.request_write : dut.u_axi_slave.s_axi_bvalid & ~bready;
    late_rvalid = answer ? ~dut.u_axi_slave.request_write : dut.u_axi_slave.s_axi_rvalid & ~rready;
    late_error = answer ? dut.u_axi_slave.response_error : dut.u_axi_slave.error;
    late_rdata = (answer & ~dut.u_axi_slave.request_write) ? dut.u_axi_slave.response_data : dut.u_axi_slave.s_axi_rdata;
  endtask

  // ---------------------------------------------------------------
  // case 1: rst_n alone, read by the AXI slave
  // ---------------------------------------------------------------

  // a write held for the core, cut by the core reset
  task automatic core_reset_in_write(input bit late_valid);
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    logic [15:0] address;
    address = channel_address(2, WORD_CONTROL);
    bring_up();

    fork
      access(1, address, 1, accepted, answered, response, value);
      begin
        do before_aclk_edge(); while (!dut.u_axi_slave.request);
        if (dut.u_axi_slave.response_ready) fail("bench: the core answered before the reset");
        snapshot_responses();
        core_reset_pulse();
        $display("reset_skew: %s rst_n asserted in cycle %0d with the write to %h held for the core", scenario, cycle,
                 address);

        @(posedge clk);
        #0.1;
        if (late_valid) begin
          compare_late("s_axi_bvalid", 32'(late_bvalid), 32'(dut.u_axi_slave.s_axi_bvalid));
          compare_late("s_axi_rvalid", 32'(late_rvalid), 32'(dut.u_axi_slave.s_axi_rvalid));
          force dut.u_axi_slave.s_axi_bvalid = late_bvalid;
          force dut.u_axi_slave.s_axi_rvalid = late_rvalid;
        end
        compare_late("error", 32'(late_error), 32'(dut.u_axi_slave.error));
        force dut.u_axi_slave.error = late_error;
        @(negedge clk);
        if (late_valid) begin
          release dut.u_axi_slave.s_axi_bvalid;
          release dut.u_axi_slave.s_axi_rvalid;
        end
        release dut.u_axi_slave.error;
        if (late_valid) check_kept("s_axi_bvalid", 32'(late_bvalid), 32'(dut.u_axi_slave.s_axi_bvalid));
        check_kept("error", 32'(late_error), 32'(dut.u_axi_slave.error));
      end
    join

    if (!answered) begin
      fail($sformatf("write to %h cut by the core reset not answered within %0d aclk cycles", address, RESPONSE_LIMIT));
    end else if (response != RESP_SLVERR) begin
      fail($sformatf("write to %h cut by the core reset answered %b", address, response));
    end else begin
      $display("reset_skew: %s write to %h cut by the core reset ended with SLVERR in cycle %0d, %0d cycles after the assertion",
               scenario, address, answer_cycle, answer_cycle - assert_cycle);
    end
    repeat (2) @(posedge axi_clk);
    #1;
    if (!dut.u_axi_slave.idle) fail("the slave is not idle after the response");
    check_nothing_owed();
    access_after_reset();
  endtask

  // a write offered to the idle slave as rst_n asserts
  task automatic core_reset_at_offer();
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    logic [15:0] address;
    string when;
    address = channel_address(2, WORD_CONTROL);
    bring_up();

    fork
      access(1, address, 1, accepted, answered, response, value);
      begin
        wait (awvalid);
        before_aclk_edge();
        if (!dut.u_axi_slave.idle) fail("bench: the slave is not idle at the offer");
        late_awready = dut.u_axi_slave.take_write;
        late_wready = dut.u_axi_slave.take_write;
        core_reset_pulse();
        $display("reset_skew: %s rst_n asserted in cycle %0d with a write to %h offered", scenario, cycle, address);

        @(posedge clk);
        #0.1;
        compare_late("s_axi_awready", 32'(late_awready), 32'(dut.u_axi_slave.s_axi_awready));
        compare_late("s_axi_wready", 32'(late_wready), 32'(dut.u_axi_slave.s_axi_wready));
        force dut.u_axi_slave.s_axi_awready = late_awready;
        force dut.u_axi_slave.s_axi_wready = late_wready;
        @(negedge clk);
        release dut.u_axi_slave.s_axi_awready;
        release dut.u_axi_slave.s_axi_wready;
        check_kept("s_axi_awready", 32'(late_awready), 32'(dut.u_axi_slave.s_axi_awready));
      end
    join

    // A write accepted while the core is in reset is cut by the reset. One
    // accepted after the core has left reset is an ordinary write.
    when = "after the core reset";
    if (accepted_in_core_reset) when = "during the core reset";
    if (!accepted) begin
      fail($sformatf("write to %h offered as rst_n asserted not accepted within %0d aclk cycles", address,
                     RESPONSE_LIMIT));
    end else if (!answered) begin
      fail($sformatf("write to %h accepted in cycle %0d, %s, never answered", address, accepted_cycle, when));
    end else if (accepted_in_core_reset && response != RESP_SLVERR) begin
      fail($sformatf("write to %h accepted in cycle %0d, during the core reset, answered %b", address, accepted_cycle,
                     response));
    end else begin
      $display("reset_skew: %s write to %h accepted in cycle %0d, %0d cycles after the assertion, %s, answered %b",
               scenario, address, accepted_cycle, accepted_cycle - assert_cycle, when, response);
    end
    check_nothing_owed();
    access_after_reset();
  endtask

  // a read of ID whose response the slave takes at the edge after rst_n asserts
  task automatic core_reset_at_read_response();
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    bring_up();

    fork
      access(0, ADDR_ID, 0, accepted, answered, response, value);
      begin
        do before_aclk_edge(); while (!(dut.u_axi_slave.request && dut.u_axi_slave.response_ready));
        snapshot_responses();
        core_reset_pulse();
        $display("reset_skew: %s rst_n asserted in cycle %0d with the response to a read of ID ready", scenario, cycle);

        // data bits 15:0 early, 31:16 late
        @(posedge clk);
        #0.1;
        compare_late("error", 32'(late_error), 32'(dut.u_axi_slave.error));
        compare_late("s_axi_rdata[31:16]", 32'(late_rdata[31:16]), 32'(dut.u_axi_slave.s_axi_rdata[31:16]));
        late_rdata[15:0] = dut.u_axi_slave.s_axi_rdata[15:0];
        force dut.u_axi_slave.error = late_error;
        force dut.u_axi_slave.s_axi_rdata = late_rdata;
        @(negedge clk);
        release dut.u_axi_slave.error;
        release dut.u_axi_slave.s_axi_rdata;
        check_kept("s_axi_rdata", late_rdata, dut.u_axi_slave.s_axi_rdata);
      end
    join

    if (!answered) begin
      fail($sformatf("read of ID not answered within %0d aclk cycles", RESPONSE_LIMIT));
    end else if (response == RESP_OKAY && value != ID_VALUE) begin
      fail($sformatf("read of ID answered OKAY with %h, ID is %h", value, ID_VALUE));
    end else if (response == RESP_OKAY) begin
      $display("reset_skew: %s read of ID answered OKAY with %h", scenario, value);
    end else begin
      $display("reset_skew: %s read of ID answered SLVERR", scenario);
    end
    check_nothing_owed();
    access_after_reset();
  endtask

  // ---------------------------------------------------------------
  // case 2: axi_rst_n alone, read by the core
  // ---------------------------------------------------------------

  // The core's time of day must run on through an AXI reset, so every edge
  // must load the counter's own sum. A load or a lost step shows here.
  bit tod_watch = 0;
  bit tod_armed = 0;
  logic [TOD_COUNT_BITS-1:0] tod_expected;
  int tod_breaks = 0;

  always @(negedge clk) begin
    if (tod_watch && tod_armed && dut.u_tod_counter.count != tod_expected) begin
      tod_breaks++;
      if (tod_breaks <= 3)
        fail($sformatf("ToD jumped in cycle %0d to %h, its sum was %h", cycle, dut.u_tod_counter.count, tod_expected));
    end
    tod_expected = dut.u_tod_counter.count_next[TOD_COUNT_BITS-1:0];
    tod_armed = tod_watch;
  end

  task automatic start_tod_watch();
    tod_breaks = 0;
    tod_watch = 1;
  endtask

  // a response owed before the AXI reset must not follow it
  task automatic wait_after_axi_reset();
    int errors_before;
    errors_before = errors;
    while (!axi_rst_n) @(posedge clk);
    repeat (RESPONSE_LIMIT) @(posedge axi_clk);
    if (errors == errors_before)
      $display("reset_skew: %s no response in %0d aclk cycles after the AXI reset", scenario, RESPONSE_LIMIT);
  endtask

  task automatic stop_tod_watch();
    tod_watch = 0;
    if (tod_breaks == 0) $display("reset_skew: %s ToD ran on through the AXI reset", scenario);
  endtask

  // a write of TOD_STEP taken by the core as axi_rst_n asserts
  task automatic axi_reset_at_step_write();
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    logic [31:0] request_data_before;
    logic [15:0] request_address_before;
    bring_up();
    write_okay(ADDR_TOD_STEP, STEP_BEFORE);
    start_tod_watch();

    fork
      access(1, ADDR_TOD_STEP, STEP_WRITTEN, accepted, answered, response, value);
      begin
        do begin
          @(posedge clk);
          #2;
        end while (!dut.u_register_file.take);
        request_address_before = dut.u_axi_slave.request_address;
        request_data_before = dut.u_axi_slave.request_data;
        late_access_valid = 1'b1;
        late_busy = 1'b1;
        late_access_write = dut.u_axi_slave.request_write;
        late_access_global = dut.u_register_file.global_hit & ~dut.u_register_file.error;
        late_access_table = dut.u_register_file.table_hit & ~dut.u_register_file.error;
        late_access_channel = dut.u_register_file.channel_hit & ~dut.u_register_file.error;
        late_access_plan = dut.u_register_file.plan_hit & ~dut.u_register_file.error;
        late_access_error = dut.u_register_file.error;
        axi_reset_pulse();
        $display("reset_skew: %s axi_rst_n asserted in cycle %0d as the core takes a write of %h to TOD_STEP", scenario,
                 cycle, STEP_WRITTEN);

        // Request reaches the core late, so it takes the access, while
        // address bit 3 and data bits 15:0 reach it early, as the RTL has
        // them after the assertion. The decode of the access stays that of
        // TOD_STEP, because TOD_LO decodes the same.
        #0.1;
        late_access_address = request_address_before[11:2];
        late_access_address[1] = dut.u_axi_slave.request_address[3];
        late_write_data = {request_data_before[31:16], dut.u_axi_slave.request_data[15:0]};

        @(posedge clk);
        #0.1;
        compare_late("access_valid", 32'(late_access_valid), 32'(dut.u_register_file.access_valid));
        compare_late("busy", 32'(late_busy), 32'(dut.u_register_file.busy));
        compare_late("access_write", 32'(late_access_write), 32'(dut.u_register_file.access_write));
        compare_late("access_address", 32'(late_access_address), 32'(dut.u_register_file.access_address));
        compare_late("write_data", late_write_data, dut.u_register_file.write_data);
        compare_late("access_global", 32'(late_access_global), 32'(dut.u_register_file.access_global));
        compare_late("access_table", 32'(late_access_table), 32'(dut.u_register_file.access_table));
        compare_late("access_channel", 32'(late_access_channel), 32'(dut.u_register_file.access_channel));
        compare_late("access_plan", 32'(late_access_plan), 32'(dut.u_register_file.access_plan));
        compare_late("access_error", 32'(late_access_error), 32'(dut.u_register_file.access_error));
        force dut.u_register_file.access_valid = late_access_valid;
        force dut.u_register_file.busy = late_busy;
        force dut.u_register_file.access_write = late_access_write;
        force dut.u_register_file.access_address = late_access_address;
        force dut.u_register_file.write_data = late_write_data;
        force dut.u_register_file.access_global = late_access_global;
        force dut.u_register_file.access_table = late_access_table;
        force dut.u_register_file.access_channel = late_access_channel;
        force dut.u_register_file.access_plan = late_access_plan;
        force dut.u_register_file.access_error = late_access_error;
        @(negedge clk);
        release dut.u_register_file.access_valid;
        release dut.u_register_file.busy;
        release dut.u_register_file.access_write;
        release dut.u_register_file.access_address;
        release dut.u_register_file.write_data;
        release dut.u_register_file.access_global;
        release dut.u_register_file.access_table;
        release dut.u_register_file.access_channel;
        release dut.u_register_file.access_plan;
        release dut.u_register_file.access_error;
        check_kept("access_address", 32'(late_access_address), 32'(dut.u_register_file.access_address));
        check_kept("write_data", late_write_data, dut.u_register_file.write_data);
      end
    join

    wait_after_axi_reset();
    access(0, ADDR_TOD_STEP, 0, accepted, answered, response, value);
    if (!answered || response != RESP_OKAY) begin
      fail($sformatf("read of TOD_STEP after the AXI reset: accepted %0d, answered %0d, response %b", accepted, answered,
                     response));
    end else if (value != STEP_BEFORE && value != STEP_WRITTEN) begin
      fail($sformatf("TOD_STEP reads %h after the AXI reset, neither %h nor %h", value, STEP_BEFORE, STEP_WRITTEN));
    end else begin
      $display("reset_skew: %s TOD_STEP reads %h after the AXI reset, the %s value", scenario, value,
               value == STEP_WRITTEN ? "new" : "old");
    end
    stop_tod_watch();
    check_nothing_owed();
    access_after_reset();
  endtask

  // a read of ID taken by the core as axi_rst_n asserts, with busy late
  task automatic axi_reset_at_busy();
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [31:0] value;
    bring_up();
    start_tod_watch();

    fork
      access(0, ADDR_ID, 0, accepted, answered, response, value);
      begin
        do begin
          @(posedge clk);
          #2;
        end while (!dut.u_register_file.take);
        late_busy = 1'b1;
        axi_reset_pulse();
        $display("reset_skew: %s axi_rst_n asserted in cycle %0d as the core takes a read of ID", scenario, cycle);

        @(posedge clk);
        #0.1;
        compare_late("busy", 32'(late_busy), 32'(dut.u_register_file.busy));
        force dut.u_register_file.busy = late_busy;
        @(negedge clk);
        release dut.u_register_file.busy;
        check_kept("busy", 32'(late_busy), 32'(dut.u_register_file.busy));
      end
    join

    // accesses after the reset
    wait_after_axi_reset();
    expect_read(ADDR_ID, ID_VALUE, "read of ID after the AXI reset");
    write_okay(ADDR_CORR_LIMIT, LIMIT_WRITTEN);
    expect_read(ADDR_CORR_LIMIT, LIMIT_WRITTEN, "read of CORR_LIMIT after the AXI reset");
    $display("reset_skew: %s accesses after the AXI reset done", scenario);
    stop_tod_watch();
    check_nothing_owed();
  endtask

  // ---------------------------------------------------------------
  // case 3: rst_n released during axi_rst_n
  // ---------------------------------------------------------------

  // The top's constraints cut the core reset's release into the slave's
  // hold_first and hold_second, which holds only if a release with aclk_rst_n
  // low cannot change them. At each such release both must be clear, their D
  // inputs (aclk_rst_n and hold_first) must be clear just before the aclk edge
  // that the release can meet, and both must be clear just after it. That
  // edge is the one at the release, or else the next one.
  localparam int HOLD_RELEASE_MINIMUM = 11;

  int hold_releases = 0;
  int hold_releases_on_edge = 0;
  logic [2:0] hold_before = '1;

  // The copy with the reset crossings unmended has no hold registers. It is
  // built without the monitor, so its count stays at zero and fails the run.
`ifndef NO_HOLD_REGISTERS

  // sample half a cycle before each core edge, where nothing moves
  always @(negedge clk)
    hold_before = {dut.u_axi_slave.aclk_rst_n, dut.u_axi_slave.hold_first, dut.u_axi_slave.hold_second};

  always @(posedge dut.u_axi_slave.core_rst_n) begin : hold_release
    bit on_edge;
    logic [1:0] hold_at_release;
    int errors_before;
    longint release_cycle;
    string release_text;
    if (hold_before[2] === 1'b0) begin
      errors_before = errors;
      hold_at_release = {dut.u_axi_slave.hold_first, dut.u_axi_slave.hold_second};
      #0.1;
      release_cycle = cycle;
      if (hold_at_release !== 2'b00)
        fail_in("hold_release", $sformatf("%s: core_rst_n rose in cycle %0d with hold_first %b and hold_second %b",
                                          scenario, release_cycle, hold_at_release[1], hold_at_release[0]));

      // find the aclk edge, which is high only after its rise
      on_edge = dut.u_axi_slave.aclk;
      if (!on_edge) begin
        @(posedge dut.u_axi_slave.aclk);
        #0.1;
      end
      release_text = $sformatf("%s: core_rst_n rose in cycle %0d", scenario, release_cycle);
      if (on_edge) release_text = {release_text, " on an aclk edge"};

      if (hold_before !== 3'b000)
        fail_in("hold_release", $sformatf("%s, and before the aclk edge in cycle %0d aclk_rst_n is %b, hold_first %b and hold_second %b",
                                          release_text, cycle, hold_before[2], hold_before[1], hold_before[0]));
      else if (dut.u_axi_slave.hold_first !== 1'b0 || dut.u_axi_slave.hold_second !== 1'b0)
        fail_in("hold_release", $sformatf("%s, and after the aclk edge in cycle %0d hold_first is %b and hold_second %b",
                                          release_text, cycle, dut.u_axi_slave.hold_first, dut.u_axi_slave.hold_second));

      // Zero-delay simulation takes a release on an edge as coming after it,
      // so the registers are first clocked at the next edge. Judge that edge
      // too while aclk_rst_n is still low before it.
      if (on_edge) begin
        @(posedge dut.u_axi_slave.aclk);
        #0.1;
        if (hold_before[2] === 1'b0 &&
            (hold_before[1:0] !== 2'b00 || dut.u_axi_slave.hold_first !== 1'b0 || dut.u_axi_slave.hold_second !== 1'b0))
          fail_in("hold_release", $sformatf("%s, and after the next aclk edge in cycle %0d hold_first is %b and hold_second %b",
                                            release_text, cycle, dut.u_axi_slave.hold_first, dut.u_axi_slave.hold_second));
      end

      hold_releases++;
      if (on_edge) hold_releases_on_edge++;
      if (errors == errors_before && on_edge)
        $display("reset_skew: %s hold_release: core_rst_n rose in cycle %0d with aclk_rst_n low, on an aclk edge, hold registers clear",
                 scenario, release_cycle);
      else if (errors == errors_before)
        $display("reset_skew: %s hold_release: core_rst_n rose in cycle %0d with aclk_rst_n low, aclk edge in cycle %0d, hold registers clear",
                 scenario, release_cycle, cycle);
    end
  end

`endif

  // release rst_n four times in one AXI reset, twice on an aclk edge and twice between
  task automatic core_release_in_axi_reset();
    int judged_before;
    int on_edge_before;
    bring_up();
    judged_before = hold_releases;
    on_edge_before = hold_releases_on_edge;

    @(posedge clk);
    #2;
    axi_rst_n = 0;
    rst_n = 0;
    $display("reset_skew: %s both resets asserted in cycle %0d", scenario, cycle);

    // The core reset leaves its synchronizer and station three core edges
    // after rst_n rises, so a rise just before an aclk edge lands the release
    // on the aclk edge after that, and one core cycle later lands it between.
    for (int index = 0; index < 4; index++) begin
      repeat (core_reset_cycles) @(posedge clk);
      before_aclk_edge();
      if (index % 2 == 1) begin
        @(posedge clk);
        #2;
      end
      rst_n = 1;
      if (index % 2 == 1) $display("reset_skew: %s rst_n raised in cycle %0d for a release between aclk edges", scenario, cycle);
      else $display("reset_skew: %s rst_n raised in cycle %0d for a release on an aclk edge", scenario, cycle);
      wait (dut.core_rst_n);
      repeat (4) @(posedge clk);
      #2;
      if (index < 3) rst_n = 0;
    end
    axi_rst_n = 1;

    if (hold_releases - judged_before != 4 || hold_releases_on_edge - on_edge_before != 2) begin
      fail($sformatf("%0d releases judged in the AXI reset, %0d of them on an aclk edge, expected 4 and 2",
                     hold_releases - judged_before, hold_releases_on_edge - on_edge_before));
    end else begin
      $display("reset_skew: %s %0d releases judged in the AXI reset, %0d of them on an aclk edge", scenario,
               hold_releases - judged_before, hold_releases_on_edge - on_edge_before);
    end
    check_nothing_owed();
    access_after_reset();
  endtask

  // ---------------------------------------------------------------
  // run
  // ---------------------------------------------------------------

  task automatic run_scenario(input string name, input string title, input int kind);
    int errors_before;
    errors_before = errors;
    scenario = name;
    $display("reset_skew: %s %s", name, title);
    case (kind)
      0: core_reset_in_write(1);
      1: core_reset_in_write(0);
      2: core_reset_at_offer();
      3: core_reset_at_read_response();
      4: axi_reset_at_step_write();
      5: axi_reset_at_busy();
      default: core_release_in_axi_reset();
    endcase
    if (errors == errors_before) $display("reset_skew: %s passed", name);
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    $display("reset_skew: clock period %0.3f ns, rst_n %0d cycles, axi_rst_n %0d cycles", period_ns, core_reset_cycles,
             axi_reset_cycles);
    run_scenario("1a", "missing response: a held write, request early, the responses late", 0);
    run_scenario("1b", "OKAY to a cut access: a held write, error late", 1);
    run_scenario("1c", "mixed write: a write offered, request early, the readies late", 2);
    run_scenario("1d", "read data: a ready read response, error and data bits 31:16 late", 3);
    run_scenario("2a", "wrong register: request late, address bit 3 and data bits 15:0 early", 4);
    run_scenario("2b", "busy hang: access_valid early, busy late", 5);
    run_scenario("3a", "hold release: rst_n released four times during axi_rst_n, on and between aclk edges", 6);

    // one release for each bring-up and four in 3a
    $display("reset_skew: hold_release: %0d releases judged, %0d on an aclk edge, %0d between aclk edges", hold_releases,
             hold_releases_on_edge, hold_releases - hold_releases_on_edge);
    if (hold_releases < HOLD_RELEASE_MINIMUM)
      fail_in("hold_release", $sformatf("%0d releases judged, at least %0d expected", hold_releases, HOLD_RELEASE_MINIMUM));
    $display("reset_skew: %0d cycles, %0d failures", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("reset_skew: FAIL %s: watchdog expired in cycle %0d", scenario, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
