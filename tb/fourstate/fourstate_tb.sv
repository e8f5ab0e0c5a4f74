// Four-state control output testbench
`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD = 8.333;
  localparam int RST_CYCLES = 2;
  localparam int AXI_RST_CYCLES = 4;
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int RUN_CYCLES = 6000;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int CONTROLS = 30;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        tod_ref = 1'b0;
  logic [3:0]  fr_valid = '0;
  logic [3:0]  fr_ready;
  logic [31:0] fr_data [4];
  logic [2:0]  fr_beam [4];
  logic [3:0]  ps_valid;
  logic [3:0]  ps_dwell;
  logic [36:0] ps_data [4];
  logic        axi_clk;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  int cycle = 0;
  int release_cycle = 0;
  int failures = 0;
  int accesses = 0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      fr_data[n] = '0;
      fr_beam[n] = '0;
    end
  end

  bangor_bae dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .fr0_valid     (fr_valid[0]),
    .fr0_ready     (fr_ready[0]),
    .fr0_data      (fr_data[0]),
    .fr0_beam      (fr_beam[0]),
    .fr1_valid     (fr_valid[1]),
    .fr1_ready     (fr_ready[1]),
    .fr1_data      (fr_data[1]),
    .fr1_beam      (fr_beam[1]),
    .fr2_valid     (fr_valid[2]),
    .fr2_ready     (fr_ready[2]),
    .fr2_data      (fr_data[2]),
    .fr2_beam      (fr_beam[2]),
    .fr3_valid     (fr_valid[3]),
    .fr3_ready     (fr_ready[3]),
    .fr3_data      (fr_data[3]),
    .fr3_beam      (fr_beam[3]),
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
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tod_ref       (tod_ref),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks: the core clock and an asynchronous 10 MHz reference
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #17.3;
    forever #50 tod_ref = ~tod_ref;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Control outputs, one bit each
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  int                  first_unknown [CONTROLS];
  int                  unknown_cycles [CONTROLS];
  int                  first_known [CONTROLS];
  bit                  judging = 1'b0;

  assign control = {fr_ready, ps_valid, ps_dwell, axi_clk, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out};

  // Names in the order of the concatenation above, most significant first
  initial begin
    int index;
    index = CONTROLS;
    for (int n = 3; n >= 0; n--) control_name[--index] = $sformatf("fr%0d_ready", n);
    for (int n = 3; n >= 0; n--) control_name[--index] = $sformatf("ps%0d_valid", n);
    for (int n = 3; n >= 0; n--) control_name[--index] = $sformatf("ps%0d_dwell", n);
    control_name[--index] = "axi_clk";
    control_name[--index] = "s_axi_awready";
    control_name[--index] = "s_axi_wready";
    control_name[--index] = "s_axi_bvalid";
    control_name[--index] = "s_axi_bresp[1]";
    control_name[--index] = "s_axi_bresp[0]";
    control_name[--index] = "s_axi_arready";
    control_name[--index] = "s_axi_rvalid";
    control_name[--index] = "s_axi_rresp[1]";
    control_name[--index] = "s_axi_rresp[0]";
    for (int n = 7; n >= 0; n--) control_name[--index] = $sformatf("scan_out[%0d]", n);
    if (index != 0) $fatal(1, "fourstate_tb: %0d control names left over", index);
    for (int n = 0; n < CONTROLS; n++) begin
      first_unknown[n] = -1;
      unknown_cycles[n] = 0;
      first_known[n] = -1;
    end
  end

  // The divider behind axi_clk has no reset and runs through both. Its clear
  // on the first clk edge after the core leaves reset sets its phase, so
  // axi_clk is judged from that edge, which at the minimum lengths comes
  // after the AXI reset has ended.
  bit judging_clock = 1'b0;
  always @(posedge clk) begin
    if (judging && rst_n && cycle >= release_cycle + CORE_RELEASE_EDGES) judging_clock <= 1'b1;
  end

  // Judge every control output at both clock edges, once both resets have ended
  task automatic judge_controls();
    for (int n = 0; n < CONTROLS; n++) begin
      if (control[n] === 1'bx || control[n] === 1'bz) begin
        if (judging && (judging_clock || control_name[n] != "axi_clk")) begin
          if (first_unknown[n] < 0) begin
            first_unknown[n] = cycle;
            $display("fourstate_tb: %s is %b in cycle %0d", control_name[n], control[n], cycle);
          end
          unknown_cycles[n]++;
        end
      end else if (first_known[n] < 0) begin
        first_known[n] = cycle;
      end
    end
  endtask

  always @(posedge clk) #1 judge_controls();
  always @(negedge clk) #1 judge_controls();

  // Data with its valid, reported but not judged
  int rdata_unknown = 0;
  int ps_data_unknown = 0;
  int samples = 0;
  int dwell_markers = 0;
  int symbols = 0;
  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      samples += (ps_valid[n] === 1'b1);
      dwell_markers += (ps_dwell[n] === 1'b1);
      symbols += (fr_valid[n] === 1'b1 && fr_ready[n] === 1'b1);
    end
    if (judging && s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) rdata_unknown++;
    for (int n = 0; n < 4; n++) begin
      if (judging && ps_valid[n] === 1'b1 && $isunknown(ps_data[n])) ps_data_unknown++;
    end
  end

  // AXI4-Lite master on axi_clk: drive after a rising edge, look at the slave between edges
  typedef enum {AWREADY, BVALID, ARREADY, RVALID} handshake_t;

  function automatic logic slave_signal(handshake_t which);
    case (which)
      AWREADY: return s_axi_awready;
      BVALID:  return s_axi_bvalid;
      ARREADY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_for(input handshake_t which, input int limit, inout int waited);
    do begin
      @(negedge axi_clk);
      waited++;
    end while (slave_signal(which) !== 1'b1 && waited < limit);
    @(posedge axi_clk) #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(posedge axi_clk) #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    waited = 0;
    wait_for(AWREADY, ACCESS_TIMEOUT, waited);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_for(BVALID, ACCESS_TIMEOUT, waited);
    s_axi_bready = 1'b0;
    accesses++;
    if (waited >= ACCESS_TIMEOUT) begin
      $display("fourstate_tb: write of 0x%04h got no response", address);
      failures++;
    end else begin
      $display("fourstate_tb: cycle %0d write 0x%04h = 0x%08h, bresp %b", cycle, address, data, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    @(posedge axi_clk) #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    waited = 0;
    wait_for(ARREADY, ACCESS_TIMEOUT, waited);
    s_axi_arvalid = 1'b0;
    wait_for(RVALID, ACCESS_TIMEOUT, waited);
    s_axi_rready = 1'b0;
    accesses++;
    if (waited >= ACCESS_TIMEOUT) begin
      $display("fourstate_tb: read of 0x%04h got no response", address);
      failures++;
    end else begin
      $display("fourstate_tb: cycle %0d read 0x%04h = 0x%08h, rresp %b", cycle, address, s_axi_rdata, s_axi_rresp);
    end
  endtask

  task automatic traffic();
    axi_read(16'h0000);
    axi_read(16'h0004);
    axi_write(16'h000C, 32'd4, 4'hF);
    axi_read(16'h000C);
    axi_write(16'h0014, 32'h0000_1000, 4'hF);
    axi_write(16'h001C, 32'd0, 4'hF);
    axi_read(16'h0020);
    axi_read(16'h0024);
    axi_write(16'h0400, 32'h0001_2345, 4'hF);
    axi_read(16'h0400);
    axi_write(16'h1000, 32'd1, 4'hF);
    axi_write(16'h1020, 32'h0080_0000, 4'hF);
    axi_read(16'h100C);
    axi_read(16'h1040);
    axi_write(16'h8000, 32'hCAFE_0001, 4'hF);
    axi_read(16'h8000);
    axi_read(16'h7000);
    axi_write(16'h0010, 32'd1000, 4'h3);
    axi_write(16'h1C08, 32'h00FF, 4'hF);
  endtask

  // Framers: each channel sends symbols of beams 0 and 1 from cycle 200 on,
  // holding a symbol until it is taken
  logic [3:0] fr_taken = '0;
  always @(negedge clk) fr_taken = fr_valid & fr_ready;

  always @(posedge clk) begin
    #1;
    for (int n = 0; n < 4; n++) begin
      if (cycle >= 200 && (!fr_valid[n] || fr_taken[n])) begin
        fr_valid[n] = ($urandom % 4) != 0;
        fr_data[n] = $urandom;
        fr_beam[n] = 3'($urandom % 2);
      end
    end
  end

  // A plan of two entries, each starting dwells in all four channels, with the
  // DPLL and the beam loop on
  task automatic run_plan();
    axi_write(16'h8000, 32'd3000, 4'hF);
    axi_write(16'h8004, 32'h0000_8888, 4'hF);
    axi_write(16'h8008, 32'd11000, 4'hF);
    axi_write(16'h800C, 32'h0000_9999, 4'hF);
    axi_write(16'h000C, 32'd2, 4'hF);
    axi_write(16'h0010, 32'd20000, 4'hF);
    axi_write(16'h0008, 32'd2, 4'hF);
    axi_read(16'h0004);
    for (int n = 0; n < 4; n++) begin
      axi_write(16'h1000 + 16'h0400 * n, 32'd1, 4'hF);
      axi_write(16'h1004 + 16'h0400 * n, 32'h0000_4000, 4'hF);
      axi_write(16'h1020 + 16'h0400 * n, 32'h0040_0000, 4'hF);
      axi_write(16'h1024 + 16'h0400 * n, 32'h0040_0000, 4'hF);
      axi_write(16'h0480 + 16'h0020 * n, 32'd8533, 4'hF);
      axi_write(16'h0484 + 16'h0020 * n, 32'd8533, 4'hF);
    end
    axi_write(16'h0030, 32'h0010_0001, 4'hF);
    axi_write(16'h002C, 32'd1, 4'hF);
    axi_write(16'h0044, 32'h0001_0001, 4'hF);
    axi_write(16'h0040, 32'd1, 4'hF);
    axi_write(16'h0024, 32'd0, 4'hF);
    axi_write(16'h0020, 32'd0, 4'hF);
    axi_write(16'h0014, 32'd0, 4'hF);
    axi_write(16'h0008, 32'd1, 4'hF);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    $display("fourstate_tb: resets low at cycle 0, rst_n for %0d cycles, axi_rst_n for %0d", RST_CYCLES, AXI_RST_CYCLES);
    wait_cycles(RST_CYCLES);
    #1 rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(AXI_RST_CYCLES - RST_CYCLES);
    #1 axi_rst_n = 1'b1;
    $display("fourstate_tb: both resets released by cycle %0d, judging from here", cycle);
    judging = 1'b1;
    begin
      int latest;
      string latest_name;
      latest = 0;
      latest_name = "";
      for (int n = 0; n < CONTROLS; n++) begin
        if (first_known[n] < 0) begin
          $display("fourstate_tb: %s not yet known at reset release", control_name[n]);
        end else if (first_known[n] >= latest) begin
          latest = first_known[n];
          latest_name = control_name[n];
        end
      end
      $display("fourstate_tb: the last control output to become known, %s, did so in cycle %0d", latest_name, latest);
    end

    wait_cycles(20);
    traffic();
    $display("fourstate_tb: cycle %0d, first traffic done", cycle);

    // Core reset alone, asserted between edges
    wait_cycles(100);
    #3 rst_n = 1'b0;
    $display("fourstate_tb: cycle %0d, rst_n low", cycle);
    wait_cycles(RST_CYCLES);
    #1 rst_n = 1'b1;
    wait_cycles(20);
    traffic();
    $display("fourstate_tb: cycle %0d, traffic after the core reset done", cycle);

    // AXI reset alone
    wait_cycles(100);
    #2 axi_rst_n = 1'b0;
    $display("fourstate_tb: cycle %0d, axi_rst_n low", cycle);
    wait_cycles(AXI_RST_CYCLES);
    #1 axi_rst_n = 1'b1;
    wait_cycles(20);
    traffic();
    $display("fourstate_tb: cycle %0d, traffic after the AXI reset done", cycle);

    // Dwells, samples, stamps and corrections
    wait_cycles(20);
    run_plan();
    $display("fourstate_tb: cycle %0d, plan running", cycle);
    repeat (8) begin
      wait_cycles(400);
      axi_read(16'h0004);
      axi_read(16'h100C);
      axi_read(16'h1C0C);
      axi_read(16'h0500);
    end

    while (cycle < RUN_CYCLES) begin
      wait_cycles(500);
      $display("fourstate_tb: cycle %0d", cycle);
    end

    for (int n = CONTROLS - 1; n >= 0; n--) begin
      if (first_unknown[n] >= 0) begin
        $display("fourstate_tb: UNKNOWN %s first in cycle %0d, unknown at %0d edges", control_name[n],
                 first_unknown[n], unknown_cycles[n]);
        failures++;
      end
    end
    $display("fourstate_tb: %0d symbols taken, %0d samples, %0d dwell markers", symbols, samples, dwell_markers);
    $display("fourstate_tb: %0d accesses, %0d cycles, rdata unknown with rvalid at %0d edges, ps data unknown with valid at %0d edges",
             accesses, cycle, rdata_unknown, ps_data_unknown);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (RUN_CYCLES + 4000));
    $display("fourstate_tb: watchdog at cycle %0d", cycle);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
