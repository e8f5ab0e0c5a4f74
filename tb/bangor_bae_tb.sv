// Bangor-BAE top-level testbench
module bangor_bae_tb;

  import bae_pkg::*;
  import bae_tb_pkg::*;

  // clocks and resets
  logic clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic tod_ref = 0;
  logic axi_clk;
  longint cycle = 0;
  real period_ns = 8.333;
  real last_clk_rise = 0.0;

  // framer streams
  logic [3:0] fr_valid = 0;
  logic [3:0] fr_ready;
  logic [3:0][31:0] fr_data = 0;
  logic [3:0][2:0] fr_beam = 0;

  // pulse-shaper outputs
  logic [3:0] ps_valid;
  logic [3:0][36:0] ps_data;
  logic [3:0] ps_dwell;

  // AXI4-Lite
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // test
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  localparam int LAG_MARGIN = 64;

  // minimum reset lengths in cycles of clk
  localparam int CORE_RESET_MIN = 2;
  localparam int AXI_RESET_MIN = 4;

  // cycles by which the reset_core sweep asserts rst_n ahead of the offer
  localparam int CORE_SWEEP_LEAD = 12;

  string test_name = "workload";
  int errors = 0;
  longint watchdog_limit = 20000;

  // ---------------------------------------------------------------
  // design
  // ---------------------------------------------------------------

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_lite_master master (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .cycle        (cycle),
    .axi_reset_n  (axi_rst_n),
    .core_reset_n (rst_n),
    .awvalid      (s_axi_awvalid),
    .awready      (s_axi_awready),
    .awaddr       (s_axi_awaddr),
    .wvalid       (s_axi_wvalid),
    .wready       (s_axi_wready),
    .wdata        (s_axi_wdata),
    .wstrb        (s_axi_wstrb),
    .bvalid       (s_axi_bvalid),
    .bready       (s_axi_bready),
    .bresp        (s_axi_bresp),
    .arvalid      (s_axi_arvalid),
    .arready      (s_axi_arready),
    .araddr       (s_axi_araddr),
    .rvalid       (s_axi_rvalid),
    .rready       (s_axi_rready),
    .rdata        (s_axi_rdata),
    .rresp        (s_axi_rresp)
  );

  bae_reference reference (
    .clk          (clk),
    .cycle        (cycle),
    .pin_valid    (ps_valid),
    .pin_data     (ps_data),
    .pin_dwell    (ps_dwell),
    .framer_ready (fr_ready)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------
  // core clock
  // ---------------------------------------------------------------

  // Schedule each edge from the start of time so that rounding of the half
  // period to the time precision does not accumulate.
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

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_rise = $realtime;
  end

  // ---------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------

  longint core_release = -100;
  longint core_assert = -100;
  longint axi_assert = -100;
  longint axi_release = -100;
  bit first_reset_done = 0;
  bit trace_resets = $test$plusargs("trace_resets");
  bit trace_dpll = $test$plusargs("trace_dpll");

  // assert in the first half of a cycle, 2 ns after the edge
  task automatic at_edge_offset();
    @(posedge clk);
    #2;
  endtask

  task automatic assert_core_reset(input int cycles);
    core_assert = cycle;
    if (trace_resets) $display("cycle %0d: rst_n low for %0d cycles", cycle, cycles);
    rst_n = 0;
    reference.core_reset(core_assert, core_assert + cycles);
    fork
      begin
        repeat (cycles) @(posedge clk);
        #2;
        rst_n = 1;
        core_release = cycle;
      end
    join_none
  endtask

  task automatic assert_axi_reset(input int cycles);
    axi_assert = cycle;
    axi_rst_n = 0;
    fork
      begin
        repeat (cycles) @(posedge clk);
        #2;
        axi_rst_n = 1;
        axi_release = cycle;
      end
    join_none
  endtask

  // ---------------------------------------------------------------
  // monitors
  // ---------------------------------------------------------------

  longint last_axi_rise = -100;
  bit axi_clock_checked = 0;
  bit stretch_seen = 0;
  longint axi_rises = 0;

  // axi_clk must rise on a core edge every second cycle, through every reset
  always @(posedge axi_clk) begin
    if (axi_clock_checked) begin
      longint gap;
      gap = cycle - last_axi_rise;
      if ($realtime - last_clk_rise > 0.0005) fail("axi_clk rose between core edges");
      if (gap == 3 && cycle <= core_release + 6 && cycle >= core_release) begin
        stretch_seen = 1;
      end else if (gap != 2) begin
        fail($sformatf("axi_clk rose %0d cycles after its previous rise", gap));
      end
      axi_rises++;
    end
    last_axi_rise = cycle;
  end

  always @(negedge clk) begin
    if (axi_clock_checked && cycle - last_axi_rise > 3) fail("axi_clk stopped");
    if (first_reset_done && scan_out != 0) fail($sformatf("scan_out reads %h in functional use", scan_out));
    if (!rst_n && first_reset_done) begin
      if (fr_ready != 0) fail($sformatf("fr_ready %b during the core reset", fr_ready));
      if (ps_valid != 0) fail($sformatf("ps_valid %b during the core reset", ps_valid));
    end
  end

  // ---------------------------------------------------------------
  // framer streams
  // ---------------------------------------------------------------

  localparam int FEED_OFF = 0;
  localparam int FEED_PACED = 1;
  localparam int FEED_LIST = 2;
  localparam int FEED_EDGE = 3;

  int feed_mode [4];
  logic [7:0] feed_beams [4];
  int feed_target [4];
  int feed_pointer [4];
  bit offered [4];
  logic [2:0] list_beam [4][$];
  logic [31:0] list_data [4][$];
  longint symbols_sent [NUM_BEAMS];
  longint ready_low_cycles [4];
  bit count_ready_low = 0;

  // fifo_edge streams: one active and one waiting beam per channel
  logic [2:0] edge_active [4];
  logic [2:0] edge_waiting [4];
  longint edge_offers [4][$];
  bit edge_quiet [4];

  initial begin
    for (int ch = 0; ch < 4; ch++) begin
      feed_mode[ch] = FEED_OFF;
      feed_beams[ch] = 8'hFF;
      feed_target[ch] = 96;
      feed_pointer[ch] = 0;
      offered[ch] = 0;
      ready_low_cycles[ch] = 0;
    end
    for (int g = 0; g < NUM_BEAMS; g++) symbols_sent[g] = 0;
  end

  function automatic logic [15:0] random_component();
    int pick;
    pick = $urandom_range(0, 15);
    if (pick == 0) return $urandom_range(0, 1) ? 16'h7FFF : 16'h8000;
    return 16'($urandom_range(0, 40000) - 20000);
  endfunction

  function automatic logic [31:0] random_symbol();
    return {random_component(), random_component()};
  endfunction

  function automatic int estimated_level(input int g);
    return reference.beam_level(g) + reference.in_flight[g];
  endfunction

  // choose the next symbol of a stream, for the emptiest beam; return 0 when there is none
  function automatic bit next_symbol(input int ch, output logic [2:0] beam, output logic [31:0] data);
    beam = 0;
    data = 0;
    if (feed_mode[ch] == FEED_LIST) begin
      if (list_beam[ch].size() == 0) return 0;
      beam = list_beam[ch].pop_front();
      data = list_data[ch].pop_front();
      return 1;
    end
    if (feed_mode[ch] == FEED_EDGE) begin
      if (edge_offers[ch].size() > 0 && edge_offers[ch][0] <= cycle) begin
        if (edge_offers[ch][0] != cycle || !fr_ready[ch])
          fail($sformatf("fifo_edge: channel %0d offers a burst symbol in cycle %0d, planned for %0d with ready %b", ch,
                         cycle, edge_offers[ch][0], fr_ready[ch]));
        void'(edge_offers[ch].pop_front());
        beam = edge_waiting[ch];
        data = random_symbol();
        return 1;
      end
      if (!edge_quiet[ch] && estimated_level(8 * ch + int'(edge_active[ch])) < 100) begin
        beam = edge_active[ch];
        data = random_symbol();
        return 1;
      end
      return 0;
    end
    if (feed_mode[ch] == FEED_PACED) begin
      int chosen;
      int lowest;
      chosen = -1;
      lowest = feed_target[ch];
      for (int step = 0; step < 8; step++) begin
        int b;
        int level;
        b = (feed_pointer[ch] + step) % 8;
        level = estimated_level(8 * ch + b);
        if (feed_beams[ch][b] && level < lowest) begin
          chosen = b;
          lowest = level;
        end
      end
      if (chosen >= 0) begin
        feed_pointer[ch] = (chosen + 1) % 8;
        beam = 3'(chosen);
        data = random_symbol();
        return 1;
      end
    end
    return 0;
  endfunction

  // The offer made at a falling edge transfers at the next rising edge when
  // ready, which is registered, is high in this cycle.
  always @(negedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (count_ready_low && !fr_ready[ch]) ready_low_cycles[ch]++;
      if (!offered[ch]) begin
        logic [2:0] beam;
        logic [31:0] data;
        if (next_symbol(ch, beam, data)) begin
          offered[ch] = 1;
          fr_valid[ch] = 1;
          fr_beam[ch] = beam;
          fr_data[ch] = data;
        end else begin
          fr_valid[ch] = 0;
        end
      end
      if (offered[ch] && fr_ready[ch] && rst_n) begin
        reference.push_symbol(ch, fr_beam[ch], fr_data[ch], cycle);
        symbols_sent[8 * ch + int'(fr_beam[ch])]++;
        offered[ch] = 0;
      end
    end
  end

  // ---------------------------------------------------------------
  // time reference
  // ---------------------------------------------------------------

  real ref_period_ns = 100.003;
  real ref_shift_ns = 0.0;
  real ref_base_ns = 0.0;
  bit ref_on = 0;
  longint ref_edges_sent = 0;

  initial begin
    longint k;
    real next_rise;
    wait (ref_on);
    ref_base_ns = last_clk_rise + period_ns + 2.0;
    k = 0;
    forever begin
      next_rise = ref_base_ns + ref_shift_ns + k * ref_period_ns;
      if (next_rise > $realtime) #(next_rise - $realtime);
      tod_ref = 1;
      if ($realtime - last_clk_rise < 0.2 || last_clk_rise + period_ns - $realtime < 0.2)
        fail("tod_ref edge too close to a core edge for the model");
      reference.tod_ref_rise(cycle);
      ref_edges_sent++;
      #(ref_period_ns / 2.0);
      tod_ref = 0;
      k++;
    end
  end

  // ---------------------------------------------------------------
  // register access helpers
  // ---------------------------------------------------------------

  // Every access goes through the master's one serving process, which keeps
  // the bench small after Verilator inlines its tasks.
  task automatic axi_start(input int kind, input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, input logic [15:0] read_address);
    master.req_kind = kind;
    master.req_address = address;
    master.req_data = data;
    master.req_strobes = strobes;
    master.req_read_address = read_address;
    master.req_pending = 1;
  endtask

  task automatic axi_wait();
    wait (!master.req_pending);
  endtask

  function automatic void report_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                        input logic [3:0] strobes);
    reference.push_access(write, address, write ? data : master.res_data, strobes, master.res_response, master.res_lo,
                          master.res_hi, master.res_aborted, master.res_in_reset);
  endfunction

  task automatic write_full(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response);
    axi_start(1, address, data, strobes, 0);
    axi_wait();
    report_access(1, address, data, strobes);
    response = master.res_response;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_full(address, data, 4'hF, response);
  endtask

  task automatic read_full(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_start(0, address, 0, 4'hF, 0);
    axi_wait();
    report_access(0, address, 0, 4'hF);
    data = master.res_data;
    response = master.res_response;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_full(address, data, response);
  endtask

  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address, output logic [31:0] read_data);
    axi_start(2, write_address, data, 4'hF, read_address);
    axi_wait();
    reference.push_access(1, write_address, data, 4'hF, master.res_response, master.res_lo, master.res_hi, 0,
                          master.res_in_reset);
    reference.push_access(0, read_address, master.res_data, 4'hF, master.res_read_response, master.res_read_lo,
                          master.res_read_hi, 0, master.res_read_in_reset);
    read_data = master.res_data;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data != expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic write_channel(input int ch, input int word, input logic [31:0] data);
    write_reg(channel_address(ch, word), data);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // wait until the model has reached the current cycle
  task automatic wait_model();
    longint target;
    target = cycle;
    while (reference.model_cycle < target) @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // common set-up
  // ---------------------------------------------------------------

  task automatic bring_up(input bit dpll);
    reference.start(dpll);
    reference.core_reset(0, 8);
    repeat (8) @(posedge clk);
    #2;
    rst_n = 1;
    axi_rst_n = 1;
    core_release = cycle;
    axi_release = cycle;
    first_reset_done = 1;
    repeat (4) @(posedge clk);
    axi_clock_checked = 1;
    master.monitor_on = 1;
    $display("cycle %0d: out of reset", cycle);
  endtask

  task automatic load_tod(input logic [47:0] value);
    write_reg(ADDR_TOD_HI, {16'd0, value[47:32]});
    write_reg(ADDR_TOD_LO, value[31:0]);
  endtask

  // ToD now, as read over AXI
  task automatic read_tod(output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(ADDR_TOD_LO, low);
    read_reg(ADDR_TOD_HI, high);
    value = {high[15:0], low};
  endtask

  task automatic configure_beams(input logic [23:0] rate, input logic [19:0] period, input bit random_targets);
    for (int g = 0; g < NUM_BEAMS; g++) begin
      write_channel(g / 8, WORD_NOMINAL_RATE + g % 8, {8'd0, rate});
      write_reg(beam_address(ADDR_SYMBOL_PERIOD, g), {12'd0, period});
      if (random_targets) write_reg(beam_address(ADDR_DELAY_TARGET, g), $urandom_range(0, 3 * int'(period)));
    end
  endtask

  task automatic enable_channels(input logic [15:0] window);
    for (int ch = 0; ch < 4; ch++) begin
      write_channel(ch, WORD_RATE_WINDOW, {16'd0, window});
      write_channel(ch, WORD_CONTROL, 1);
    end
  endtask

  task automatic write_entry(input int k, input logic [31:0] offset, input logic [3:0] valid,
                             input logic [3:0][2:0] beams);
    write_reg(plan_address(k, 0), offset);
    write_reg(plan_address(k, 1), plan_upper(valid, beams, 16'(k)));
  endtask

  // a plan that moves every channel through all its beams, one entry per dwell
  task automatic write_hopping_plan(input int entries, input int spacing_ns, input int stride);
    for (int k = 0; k < entries; k++) begin
      logic [3:0][2:0] beams;
      for (int ch = 0; ch < 4; ch++) beams[ch] = 3'((k + stride * ch) % 8);
      write_entry(k, 32'(k * spacing_ns), 4'hF, beams);
    end
    write_reg(ADDR_PLAN_LENGTH, entries);
    write_reg(ADDR_PLAN_PERIOD, entries * spacing_ns);
  endtask

  // start the active plan a little after the present ToD
  task automatic run_plan_after(input int lead_ns, output logic [47:0] epoch);
    logic [47:0] now;
    read_tod(now);
    epoch = now + 48'(lead_ns);
    write_reg(ADDR_EPOCH_LO, epoch[31:0]);
    write_reg(ADDR_EPOCH_HI, {16'd0, epoch[47:32]});
    write_reg(ADDR_PLAN_CONTROL, 32'h1);
  endtask

  task automatic arm_swap();
    logic [31:0] control;
    control = reference.plan_running() ? 32'h3 : 32'h2;
    write_reg(ADDR_PLAN_CONTROL, control);
  endtask

  // the framer drops its offers when the block goes into reset
  task automatic stop_streams();
    for (int ch = 0; ch < 4; ch++) begin
      feed_mode[ch] = FEED_OFF;
      list_beam[ch].delete();
      list_data[ch].delete();
      offered[ch] = 0;
      fr_valid[ch] = 0;
    end
  endtask

  // wait until the model has seen an armed swap complete
  task automatic wait_swap();
    wait_model();
    while (reference.plan_pending() && cycle < watchdog_limit) @(negedge clk);
    wait_model();
  endtask

  task automatic feed_all(input int target);
    for (int ch = 0; ch < 4; ch++) begin
      feed_mode[ch] = FEED_PACED;
      feed_beams[ch] = 8'hFF;
      feed_target[ch] = target;
    end
  endtask

  // wait for a number of plan passes in the model
  task automatic wait_passes(input longint count);
    longint target;
    target = reference.passes + count;
    while (reference.passes < target && cycle < watchdog_limit) @(negedge clk);
  endtask

  // wait until a dwell of one beam has started on a channel
  task automatic wait_for_beam(input int ch, input int beam, input int after_start);
    longint seen;
    wait_model();
    seen = reference.last_start_cycle[ch];
    while (!(reference.last_start_cycle[ch] != seen && reference.active_beam[ch] == 3'(beam))
           && cycle < watchdog_limit) @(negedge clk);
    while (reference.model_cycle < reference.last_start_cycle[ch] + after_start) @(negedge clk);
  endtask

  // Wait for a stretch of need cycles in which no entry issues and no stamp
  // falls, so that a setting written now lands before anything uses it.
  task automatic wait_for_gap(input int need);
    wait_model();
    forever begin
      if (!reference.running) break;
      if (reference.issue_planned && cycle + need < reference.issue_lo - 4) break;
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------

  task automatic test_workload();
    logic [47:0] epoch;
    longint window_start;
    longint window_end;
    longint delivered;
    real per_cycle;
    logic [31:0] data;
    longint low_before [4];
    int passes_wanted;

    watchdog_limit = 14000;
    bring_up(0);
    feed_all(100);
    load_tod(48'h0000_0001_0000);
    configure_beams(RATE_60M, 20'd4267, 1);
    write_reg(ADDR_LOOP_GAINS, {16'h4000, 16'h1000});
    write_reg(ADDR_CORR_LIMIT, 32'h400);
    write_reg(ADDR_LOOP_CONTROL, 1);
    enable_channels(16'h2000);
    write_hopping_plan(8, 667, 3);
    arm_swap();
    run_plan_after(2500, epoch);
    $display("cycle %0d: plan running from epoch %0d", cycle, epoch);

    // measure after every beam has had its first dwell
    wait_passes(1);
    wait_model();
    for (int ch = 0; ch < 4; ch++) low_before[ch] = ready_low_cycles[ch];
    count_ready_low = 1;
    window_start = cycle;
    delivered = 0;
    passes_wanted = 5;
    fork
      begin
        while (cycle < window_start + passes_wanted * 640) begin
          @(negedge clk);
          for (int ch = 0; ch < 4; ch++) delivered += longint'(ps_valid[ch]);
        end
      end
    join
    window_end = cycle;
    per_cycle = real'(delivered) / real'(window_end - window_start);
    $display("cycle %0d: %0d samples in %0d cycles", cycle, delivered, window_end - window_start);
    $display("FIGURE samples_per_cycle %0.4f", per_cycle);
    if (per_cycle < 4.0) fail($sformatf("throughput %0.4f samples per cycle, below 4.0", per_cycle));
    for (int ch = 0; ch < 4; ch++) begin
      if (ready_low_cycles[ch] > 8)
        fail($sformatf("framer %0d was held off for %0d cycles", ch, ready_low_cycles[ch]));
    end

    // counters and levels at the end
    for (int g = 0; g < NUM_BEAMS; g++) begin
      read_reg(channel_address(g / 8, WORD_UNDERRUN_COUNT + g % 8), data);
      if (data != 0) fail($sformatf("beam %0d counted %0d underruns", g, data));
      read_reg(channel_address(g / 8, WORD_STALL_COUNT + g % 8), data);
      if (data != 0) fail($sformatf("beam %0d counted %0d stalls", g, data));
    end
    for (int g = 0; g < NUM_BEAMS; g += 5) begin
      read_reg(channel_address(g / 8, WORD_FIFO_LEVEL + g % 8), data);
      read_reg(beam_address(ADDR_LOOP_ERROR, g), data);
      read_reg(channel_address(g / 8, WORD_RATE_ACC + g % 8), data);
    end

    // clear the underrun count of each channel's active beam during its dwell
    for (int ch = 0; ch < 4; ch++) begin
      read_reg(channel_address(ch, WORD_CHANNEL_STATUS), data);
      if (!data[3]) fail($sformatf("channel %0d reports no active dwell", ch));
      write_channel(ch, WORD_UNDERRUN_COUNT + int'(data[2:0]), 0);
    end
    wait_model();
    if (reference.stamps_seen < 6 * 32) fail($sformatf("only %0d stamps in the workload", reference.stamps_seen));
    $display("cycle %0d: %0d stamps, %0d corrections, %0d samples compared", cycle, reference.stamps_seen,
             reference.corrections_applied, reference.samples_checked);
  endtask

  // ---------------------------------------------------------------
  // dwell starts and stamps on the ToD from reset
  // ---------------------------------------------------------------

  localparam int PIN_CYCLES = SAMPLE_LATENCY + OUTPUT_LATENCY;
  localparam int EPOCH_ENTRIES = 6;
  localparam int EPOCH_PASSES = 2;
  localparam int EPOCH_SPACING = 100;
  localparam int EPOCH_PERIOD_NS = 10000;
  localparam int EPOCH_LEAD = 1000;
  localparam logic [19:0] EPOCH_SYMBOL_PERIOD = 20'd4267;

  bit pin_watch = 0;
  longint pin_starts [4][$];
  longint pin_markers [4][$];
  logic [3:0] watch_valid = 0;
  logic [3:0][4:0] watch_beam = 0;

  // start recording from empty lists
  function automatic void watch_pins();
    for (int ch = 0; ch < 4; ch++) begin
      pin_starts[ch].delete();
      pin_markers[ch].delete();
    end
    pin_watch = 1;
  endfunction

  // record the sample cycle of every new beam and marker at the pins
  always @(negedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (pin_watch && ps_valid[ch] && (!watch_valid[ch] || ps_data[ch][36:32] != watch_beam[ch]))
        pin_starts[ch].push_back(cycle - PIN_CYCLES);
      if (pin_watch && ps_valid[ch] && ps_dwell[ch]) pin_markers[ch].push_back(cycle - PIN_CYCLES);
      watch_valid[ch] = ps_valid[ch];
      watch_beam[ch] = ps_data[ch][36:32];
    end
  end

  // ToD counter since the core reset, in 2^-24 ns, with the reset step. It
  // holds zero up to the third edge after rst_n rose and adds the step on
  // every edge after that.
  function automatic longint reset_count(input longint n);
    longint first;
    first = core_release + 3 + ((reference.break_name == "reset_tod") ? 1 : 0);
    return (n <= first) ? 0 : (n - first) * longint'(TOD_STEP_RESET);
  endfunction

  function automatic longint reset_tod(input longint n);
    return reset_count(n) >>> 24;
  endfunction

  function automatic logic [31:0] reset_tod16(input longint n);
    return 32'(reset_count(n) >>> 20);
  endfunction

  // t_S, the first cycle whose ToD reaches a start
  function automatic longint reset_reach(input longint start);
    longint n;
    n = core_release + 3;
    while (reset_tod(n) < start) n++;
    return n;
  endfunction

  // A plan runs on the ToD from the core reset, which no AXI access has
  // moved, so every dwell start and stamp has an absolute cycle. Starts
  // fall on a ToD value, 1 ns after one and 1 ns before one, and the second
  // pass takes its starts from the advanced EPOCH.
  task automatic check_epoch_starts();
    longint aim;
    logic [47:0] epoch;
    logic [31:0] offset [EPOCH_ENTRIES];
    logic [47:0] start;
    longint reach;
    longint expected;
    logic [31:0] data;
    int dwell;

    // beams 1 to 4 of every channel at 60 Msymbol/s, loop off
    aim = cycle + EPOCH_LEAD;
    for (int ch = 0; ch < 4; ch++) begin
      for (int b = 1; b <= 4; b++) begin
        write_channel(ch, WORD_NOMINAL_RATE + b, {8'd0, RATE_60M});
        write_reg(beam_address(ADDR_SYMBOL_PERIOD, 8 * ch + b), {12'd0, EPOCH_SYMBOL_PERIOD});
      end
      write_channel(ch, WORD_CONTROL, 1);
    end

    // place each start on, after or before a ToD value
    epoch = 48'(reset_tod(aim));
    for (int k = 0; k < EPOCH_ENTRIES; k++) begin
      logic [3:0][2:0] beams;
      longint shift;
      shift = (k % 3 == 0) ? 0 : ((k % 3 == 1) ? 1 : -1);
      offset[k] = 32'(reset_tod(aim + k * EPOCH_SPACING) - longint'(epoch) + shift);
      for (int ch = 0; ch < 4; ch++) beams[ch] = 3'(1 + (k + ch) % 4);
      write_entry(k, offset[k], 4'hF, beams);
    end
    write_reg(ADDR_PLAN_LENGTH, EPOCH_ENTRIES);
    write_reg(ADDR_PLAN_PERIOD, EPOCH_PERIOD_NS);
    arm_swap();
    write_reg(ADDR_EPOCH_LO, epoch[31:0]);
    write_reg(ADDR_EPOCH_HI, {16'd0, epoch[47:32]});
    if (cycle + 80 > aim) fail($sformatf("bench timing: plan set up in cycle %0d, its first start is in %0d", cycle, aim));
    watch_pins();
    write_reg(ADDR_PLAN_CONTROL, 32'h1);
    $display("cycle %0d: plan running on the ToD from reset, EPOCH %0d", cycle, epoch);

    // each dwell in turn: its start, then its stamp through LOOP_ERROR
    dwell = 0;
    for (int pass = 0; pass < EPOCH_PASSES; pass++) begin
      for (int k = 0; k < EPOCH_ENTRIES; k++) begin
        start = epoch + 48'(pass * EPOCH_PERIOD_NS) + {16'd0, offset[k]};
        reach = reset_reach(longint'(start));
        expected = reach + 2;
        while (cycle < expected + PIN_CYCLES + 30 && cycle < watchdog_limit) @(negedge clk);
        for (int ch = 0; ch < 4; ch++) begin
          int g;
          longint marked;
          longint error;
          g = 8 * ch + 1 + (k + ch) % 4;
          if (pin_starts[ch].size() <= dwell) begin
            fail($sformatf("channel %0d: no start seen for entry %0d of pass %0d, due in cycle %0d", ch, k, pass,
                           expected));
            continue;
          end
          if (pin_starts[ch][dwell] != expected)
            fail($sformatf("channel %0d: dwell start of entry %0d, pass %0d, in cycle %0d; S = EPOCH + OFFSET = %0d ns, ToD reaches it in cycle %0d, so the start is due in %0d",
                           ch, k, pass, pin_starts[ch][dwell], start, reach, expected));
          marked = -1;
          foreach (pin_markers[ch][q]) begin
            if (marked < 0 && pin_markers[ch][q] >= pin_starts[ch][dwell]) marked = pin_markers[ch][q];
          end
          if (marked < 0) begin
            fail($sformatf("channel %0d: no marker after the start in cycle %0d", ch, pin_starts[ch][dwell]));
            continue;
          end
          error = loop_error(reset_tod16(marked - TOD_LATENCY), 8'd0, EPOCH_SYMBOL_PERIOD, 24'd0, start);
          read_reg(beam_address(ADDR_LOOP_ERROR, g), data);
          if (longint'(signed'(data)) != error)
            fail($sformatf("beam %0d: LOOP_ERROR %0d; the stamp of cycle %0d carries ToD16 %0d, which against S = %0d ns gives %0d",
                           g, signed'(data), marked, reset_tod16(marked - TOD_LATENCY), start, error));
        end
        if (k == 0)
          $display("cycle %0d: pass %0d, S = %0d ns, reached by ToD in cycle %0d, dwells start in %0d", cycle, pass,
                   start, reach, expected);
        dwell++;
      end
    end
    $display("cycle %0d: %0d dwell starts and stamps on every channel at their absolute cycles", cycle, dwell);

    // stop in the gap before the third pass
    pin_watch = 0;
    wait_for_gap(40);
    write_reg(ADDR_PLAN_CONTROL, 0);
  endtask

  // ---------------------------------------------------------------
  // latency
  // ---------------------------------------------------------------

  localparam int ENABLE_SWEEP = 14;
  localparam int ENABLE_LEAD = 12;

  task automatic test_latency();
    logic [47:0] epoch;
    logic [31:0] data;
    longint starts [4];
    logic [1:0] rate_done;
    longint dwells_before;

    watchdog_limit = 22000;
    bring_up(0);
    feed_all(100);
    load_tod(48'h0000_2000_0000);
    configure_beams(RATE_60M, 20'd4267, 0);

    // large targets and gains make every correction move the phase by
    // several fractional-delay steps per cycle
    for (int g = 0; g < NUM_BEAMS; g++) begin
      if (g % 2 == 0) write_reg(beam_address(ADDR_SYMBOL_PERIOD, g), 32'hF_FFFF);
      write_reg(beam_address(ADDR_DELAY_TARGET, g), $urandom_range(0, 24'hFF_FFFF));
    end
    write_reg(ADDR_LOOP_GAINS, {16'h8000, 16'hFFFF});
    write_reg(ADDR_CORR_LIMIT, 32'h7FFF);
    write_reg(ADDR_LOOP_CONTROL, 1);
    enable_channels(16'hFFFF);

    // dwells 100 cycles apart; channel 1 serves beam 3 in two dwells in a row
    write_entry(0, 0, 4'hF, {3'd0, 3'd0, 3'd0, 3'd0});
    write_entry(1, 834, 4'hF, {3'd1, 3'd1, 3'd2, 3'd1});
    write_entry(2, 1667, 4'hF, {3'd2, 3'd2, 3'd3, 3'd2});
    write_entry(3, 2500, 4'hF, {3'd3, 3'd3, 3'd3, 3'd3});
    write_entry(4, 3334, 4'b1101, {3'd4, 3'd4, 3'd4, 3'd4});
    write_entry(5, 4167, 4'hF, {3'd5, 3'd5, 3'd5, 3'd5});
    write_reg(ADDR_PLAN_LENGTH, 6);
    write_reg(ADDR_PLAN_PERIOD, 5000);
    arm_swap();
    run_plan_after(2500, epoch);
    $display("cycle %0d: plan running from epoch %0d", cycle, epoch);

    // the first entry names every channel, so all four start in one cycle
    wait_model();
    while (reference.dwell_starts[0] == 0) @(negedge clk);
    for (int ch = 0; ch < 4; ch++) starts[ch] = reference.last_start_cycle[ch];
    for (int ch = 1; ch < 4; ch++) begin
      if (starts[ch] != starts[0]) fail($sformatf("channel %0d started in cycle %0d, channel 0 in %0d", ch,
                                                   starts[ch], starts[0]));
    end
    $display("cycle %0d: first dwell started in cycle %0d on every channel", cycle, starts[0]);
    wait_passes(4);

    // the error of each beam, as the loop saw it
    for (int g = 0; g < NUM_BEAMS; g += 3) read_reg(beam_address(ADDR_LOOP_ERROR, g), data);
    for (int g = 0; g < NUM_BEAMS; g += 7) read_reg(channel_address(g / 8, WORD_RATE_ACC + g % 8), data);

    // Drive the rate of a beam of channel 0 past both ends while it waits
    // for its next dwell: almost 1 over a positive ACC, and 0 under a
    // negative one. Its next dwell shows the phase that the clamped rate left.
    rate_done = 0;
    for (int pass = 0; pass < 3 && rate_done != 2'b11; pass++) begin
      for (int b = 0; b < 5 && rate_done != 2'b11; b++) begin
        int acc;
        wait_for_beam(0, b + 1, 2);
        acc = reference.beam_acc(b);
        if (reference.candidates(b) == 1 && !rate_done[0] && acc > 0) begin
          write_channel(0, WORD_NOMINAL_RATE + b, 32'hFF_FFFF);
          wait_cycles(20);
          write_channel(0, WORD_NOMINAL_RATE + b, {8'd0, RATE_60M});
          rate_done[0] = 1;
          $display("cycle %0d: beam %0d held at a rate of 1 over ACC %0d", cycle, b, acc);
        end else if (reference.candidates(b) == 1 && !rate_done[1] && acc < -256) begin
          write_channel(0, WORD_NOMINAL_RATE + b, 32'h00_0100);
          wait_cycles(20);
          write_channel(0, WORD_NOMINAL_RATE + b, {8'd0, RATE_60M});
          rate_done[1] = 1;
          $display("cycle %0d: beam %0d held at a rate of 0 under ACC %0d", cycle, b, acc);
        end
      end
    end
    if (rate_done != 2'b11) fail($sformatf("no beam of channel 0 had an accumulated rate of each sign (%b)", rate_done));
    wait_passes(1);

    // Clear CONTROL.ENABLE of channel 0 around the cycle in which the first
    // dwell command after its enable reaches it, one cycle later on each try.
    // The channel forgets the command, so it starts no dwell and its samples
    // stay invalid. Each clear lands well before that dwell would start, and
    // the channel holds no dwell between tries, so no symbol is consumed.
    wait_for_gap(40);
    write_channel(0, WORD_CONTROL, 0);
    wait_model();
    dwells_before = reference.dwell_starts[0];
    for (int shift = 0; shift < ENABLE_SWEEP; shift++) begin
      longint issue;
      wait_for_gap(40);
      issue = reference.issue_lo;
      write_channel(0, WORD_CONTROL, 1);
      while (cycle < issue - ENABLE_LEAD + shift) @(posedge clk);
      write_channel(0, WORD_CONTROL, 0);
      $display("cycle %0d: channel 0 disabled by a write of cycles %0d to %0d, command in cycle %0d", cycle,
               master.res_lo, master.res_hi, issue);
    end
    wait_model();
    if (dwells_before != reference.dwell_starts[0])
      fail("channel 0 started a dwell while it was enabled only around its commands");
    wait_passes(1);

    wait_model();
    if (reference.corrections_applied < 40) fail($sformatf("only %0d corrections", reference.corrections_applied));
    if (reference.markers_checked < 40) fail($sformatf("only %0d markers", reference.markers_checked));
    $display("cycle %0d: %0d samples compared, %0d markers, %0d corrections, %0d adjacent strobes", cycle,
             reference.samples_checked, reference.markers_checked, reference.corrections_applied,
             reference.adjacent_strobes);

    // a core reset in traffic, then a plan on the ToD from that reset
    at_edge_offset();
    assert_core_reset(4);
    stop_streams();
    while (!rst_n) @(posedge clk);
    wait_cycles(4);
    feed_all(100);
    check_epoch_starts();
  endtask

  // ---------------------------------------------------------------
  // loop
  // ---------------------------------------------------------------

  // The gains are those of the loop gain study for a beam that returns every
  // 21.6 us, a whole number of symbols at 40, 60 and 75 Msymbol/s, so no beam
  // needs a lasting rate offset. Every stamp carries ToD in whole
  // nanoseconds, so a settled error still moves by up to 1 ns, and the
  // settling limit is two such steps.
  localparam int LONG_PLAN = 136;
  localparam int LOOP_PERIOD_NS = 21600;
  localparam int LOOP_SPACING_NS = 5400;
  localparam logic [15:0] LOOP_KP = 16'd62976;
  localparam logic [15:0] LOOP_KI = 16'd3072;
  localparam int SETTLE_DWELLS = 4;
  localparam int SETTLE_ERROR = 512;
  localparam int CLAMP_WINDOW = 'h400;
  localparam int CLAMP_BEAM = 16;
  localparam int LOW_WINDOW = 'h800;
  localparam int LOW_STEP = 1536;

  // the dwell, counted from 1, from which every error stays below the limit
  function automatic int settle_dwell(input int g, input int first, input int last);
    int settled;
    settled = -1;
    for (int k = first; k < last; k++) begin
      int e;
      e = reference.error_log[g][k];
      if (e >= SETTLE_ERROR || e <= -SETTLE_ERROR) settled = -1;
      else if (settled < 0) settled = k - first + 1;
    end
    return settled;
  endfunction

  task automatic check_settled(input int g, input int dwells, input string what);
    int settled;
    int last;
    last = reference.error_log[g].size();
    if (last < dwells) begin
      fail($sformatf("%s: beam %0d has only %0d stamps", what, g, reference.error_log[g].size()));
      return;
    end
    settled = settle_dwell(g, 0, last);
    $write("loop: %s, beam %0d, errors", what, g);
    for (int k = 0; k < last; k++) $write(" %0d", reference.error_log[g][k]);
    $display(" (1/256 ns), settled at dwell %0d", settled);
    if (settled < 0 || settled > dwells)
      fail($sformatf("%s: beam %0d not below 2 ns from dwell %0d on", what, g, dwells));
  endtask

  task automatic test_loop();
    logic [47:0] epoch;
    logic [31:0] data;
    int stepped;
    int count;
    int corrections_before;
    int acc_after;
    int acc_next;
    int error_now;
    int low_before;
    int acc_low;

    watchdog_limit = 30000;
    bring_up(0);
    feed_all(100);
    for (int ch = 0; ch < 4; ch++) feed_beams[ch] = 8'h0F;
    load_tod(48'h0000_0300_0000);
    configure_beams(RATE_60M, 20'd4267, 0);

    // targets under test
    write_reg(beam_address(ADDR_DELAY_TARGET, 1), 32'd2133);
    write_reg(beam_address(ADDR_DELAY_TARGET, 2), 32'd3072);
    write_reg(beam_address(ADDR_DELAY_TARGET, 3), 32'd256000);
    write_reg(beam_address(ADDR_DELAY_TARGET, 9), 32'd1067);
    write_reg(beam_address(ADDR_DELAY_TARGET, 10), 32'd3200);
    write_channel(2, WORD_NOMINAL_RATE + 1, 32'hA0_0000);
    write_reg(beam_address(ADDR_SYMBOL_PERIOD, 17), 32'd3413);
    for (int b = 0; b < 4; b++) begin
      write_channel(3, WORD_NOMINAL_RATE + b, {8'd0, RATE_40M});
      write_reg(beam_address(ADDR_SYMBOL_PERIOD, 24 + b), 32'd6400);
    end
    write_reg(beam_address(ADDR_DELAY_TARGET, 25), 32'd3200);
    write_reg(beam_address(ADDR_DELAY_TARGET, 26), 32'd256000);
    write_reg(ADDR_LOOP_GAINS, {LOOP_KP, LOOP_KI});
    write_reg(ADDR_CORR_LIMIT, 32'h7FFF);
    write_reg(ADDR_LOOP_CONTROL, 1);
    for (int ch = 0; ch < 4; ch++) begin
      write_channel(ch, WORD_RATE_WINDOW, (ch == 2) ? CLAMP_WINDOW : 32'hFFFF);
      write_channel(ch, WORD_CONTROL, 1);
    end

    // four dwells per pass, on beams 0 to 3 of every channel
    for (int k = 0; k < 4; k++) write_entry(k, 32'(k * LOOP_SPACING_NS), 4'hF, {3'(k), 3'(k), 3'(k), 3'(k)});
    write_reg(ADDR_PLAN_LENGTH, 4);
    write_reg(ADDR_PLAN_PERIOD, LOOP_PERIOD_NS);
    arm_swap();
    run_plan_after(2500, epoch);
    $display("cycle %0d: plan running from epoch %0d, KP %0d, KI %0d", cycle, epoch, LOOP_KP, LOOP_KI);

    // settle, reading the errors and rates as the loop runs
    // Beams 4 to 7 are never fed, and clearing their enables again and
    // again, in the dwells of both read-ahead lanes, leaves beams 0 to 3 alone.
    for (int pass = 0; pass < SETTLE_DWELLS + 3; pass++) begin
      wait_passes(1);
      wait_for_gap(40);
      read_reg(beam_address(ADDR_LOOP_ERROR, 8 * (pass % 4) + pass % 4), data);
      read_reg(channel_address(pass % 4, WORD_RATE_ACC + pass % 4), data);
      for (int ch = 0; ch < 4; ch++) write_channel(ch, WORD_BEAM_ENABLE, 32'h0F);
      wait_cycles(LOOP_SPACING_NS * 12 / 100);
      for (int ch = 0; ch < 4; ch++) write_channel(ch, WORD_BEAM_ENABLE, 32'h0F);
    end
    wait_model();
    check_settled(0, SETTLE_DWELLS, "off target");
    check_settled(1, SETTLE_DWELLS, "target half a symbol");
    check_settled(2, SETTLE_DWELLS, "target d + 12 ns");
    check_settled(3, SETTLE_DWELLS, "target 1 us");
    check_settled(9, SETTLE_DWELLS, "target 4.2 ns");
    check_settled(10, SETTLE_DWELLS, "target 12.5 ns");
    check_settled(17, SETTLE_DWELLS, "75 Msymbol/s");
    check_settled(24, SETTLE_DWELLS, "40 Msymbol/s, zero target");
    check_settled(25, SETTLE_DWELLS, "40 Msymbol/s, half a symbol");
    check_settled(26, SETTLE_DWELLS, "40 Msymbol/s, 1 us");
    check_settled(CLAMP_BEAM, SETTLE_DWELLS + 2, "narrow window");

    // Step the target of a settled 60 Msymbol/s beam 6 ns earlier: the beam
    // is then late, its rate goes above 0.5 into the window, and the next
    // correction, which points back, leaves the window at once.
    wait_for_gap(80);
    corrections_before = reference.acc_log[CLAMP_BEAM].size();
    stepped = 4267 - 1536;
    write_reg(beam_address(ADDR_DELAY_TARGET, CLAMP_BEAM), stepped);

    // Step beam 0 the other way, 6 ns later, under a window of 0x800. Its
    // rate falls to within 1024 of the window's lower edge, where bit 10 of
    // the edge decides whether the correction is cut.
    wait_for_gap(80);
    low_before = reference.acc_log[0].size();
    write_channel(0, WORD_RATE_WINDOW, LOW_WINDOW);
    write_reg(beam_address(ADDR_DELAY_TARGET, 0), LOW_STEP);
    wait_passes(3);
    wait_model();
    if (reference.acc_log[0].size() <= low_before) begin
      fail("beam 0 got no correction after its step");
    end else begin
      acc_low = reference.acc_log[0][low_before];
      $display("loop: beam 0 with its target 6 ns later, accumulated rate %0d (window %0d)", acc_low, LOW_WINDOW);
      if (acc_low <= -LOW_WINDOW || acc_low > -LOW_WINDOW + 1024)
        fail($sformatf("rate of beam 0 after its step %0d, expected within 1024 above %0d", acc_low, -LOW_WINDOW));
    end
    read_reg(channel_address(0, WORD_RATE_ACC), data);
    count = reference.acc_log[CLAMP_BEAM].size();
    if (count < corrections_before + 2) begin
      fail("the narrow-window beam got no corrections after its step");
    end else begin
      acc_after = reference.acc_log[CLAMP_BEAM][corrections_before];
      acc_next = reference.acc_log[CLAMP_BEAM][corrections_before + 1];
      error_now = reference.error_log[CLAMP_BEAM][reference.error_log[CLAMP_BEAM].size() - 3];
      $display("loop: after the step, error %0d, accumulated rate %0d then %0d (window %0d)", error_now,
               acc_after, acc_next, CLAMP_WINDOW);
      if (acc_after != CLAMP_WINDOW) fail($sformatf("rate after the step %0d, expected the window %0d", acc_after,
                                                   CLAMP_WINDOW));
      if (acc_next >= CLAMP_WINDOW)
        fail($sformatf("rate did not leave the window by the next correction alone: %0d", acc_next));
    end
    if (reference.clamped_corrections == 0) fail("no correction was cut at the window");
    read_reg(channel_address(2, WORD_RATE_ACC), data);

    // A boundary on the dwell start gives an error near zero, seen on the
    // true ToD and not on a ToD two cycles later.
    begin
      int n;
      n = reference.stamp_log[24].size();
      $display("loop: 40 Msymbol/s beam with zero target, last dwell starts in cycle %0d and is marked in %0d",
               reference.start_log[24][reference.start_log[24].size() - 1], reference.stamp_log[24][n - 1]);
    end
  endtask

  // ---------------------------------------------------------------
  // plan
  // ---------------------------------------------------------------

  task automatic test_plan();
    logic [47:0] epoch;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [47:0] epoch_seen [$];
    int bank_before;
    longint late_before;
    longint starts_before;

    watchdog_limit = 36000;
    bring_up(0);
    feed_all(64);
    load_tod(48'h0000_0000_4000);
    configure_beams(RATE_60M, 20'd4267, 0);
    enable_channels(16'h100);

    // plan A: three entries, entry 0 on beams 0
    write_entry(0, 0, 4'hF, {3'd0, 3'd0, 3'd0, 3'd0});
    write_entry(1, 1000, 4'hF, {3'd1, 3'd1, 3'd1, 3'd1});
    write_entry(2, 2000, 4'b0101, {3'd2, 3'd2, 3'd2, 3'd2});
    write_reg(ADDR_PLAN_LENGTH, 3);
    write_reg(ADDR_PLAN_PERIOD, 3000);

    // arm with no plan running flips at once
    read_reg(ADDR_STATUS, status);
    bank_before = status[2];
    arm_swap();
    read_reg(ADDR_STATUS, status);
    if (status[1]) fail("swap still pending after arming with no plan running");
    if (status[2] == bank_before) fail("the banks did not flip when armed with no plan running");
    $display("cycle %0d: armed with no plan running, active bank now %0d", cycle, status[2]);

    // plan B in the new shadow bank: entry 0 on beams 5
    write_entry(0, 0, 4'hF, {3'd5, 3'd5, 3'd5, 3'd5});
    write_entry(1, 1500, 4'hF, {3'd6, 3'd6, 3'd6, 3'd6});
    write_reg(ADDR_PLAN_LENGTH, 2);
    write_reg(ADDR_PLAN_PERIOD, 2500);
    expect_read(plan_address(0, 1), plan_upper(4'hF, {3'd5, 3'd5, 3'd5, 3'd5}, 16'd0), "plan B entry 0");

    // run A and follow its passes through EPOCH
    run_plan_after(2000, epoch);
    $display("cycle %0d: plan A running from epoch %0d", cycle, epoch);
    for (int pass = 0; pass < 3; pass++) begin
      wait_for_gap(40);
      read_reg(ADDR_EPOCH_LO, data);
      epoch_seen.push_back({16'd0, data});
      wait_passes(1);
    end
    for (int k = 1; k < epoch_seen.size(); k++) begin
      if (epoch_seen[k] - epoch_seen[k - 1] != 3000)
        fail($sformatf("EPOCH advanced by %0d, expected the period 3000", epoch_seen[k] - epoch_seen[k - 1]));
    end

    // arm the swap in mid-pass; shadow writes are refused until it is done
    wait_for_gap(60);
    arm_swap();
    read_reg(ADDR_STATUS, status);
    if (!status[1] && reference.plan_pending()) fail("SWAP_PENDING not set after arming");
    write_full(plan_address(0, 1), 32'hDEAD_0000, 4'hF, response);
    if (response != RESP_SLVERR) fail("shadow write accepted while a swap is armed");
    write_full(ADDR_PLAN_LENGTH, 7, 4'hF, response);
    if (response != RESP_SLVERR) fail("PLAN_LENGTH write accepted while a swap is armed");
    write_full(ADDR_PLAN_PERIOD, 7, 4'hF, response);
    if (response != RESP_SLVERR) fail("PLAN_PERIOD write accepted while a swap is armed");
    wait_swap();
    wait_cycles(40);
    read_reg(ADDR_STATUS, status);
    if (status[1]) fail("SWAP_PENDING still set after the flip");
    expect_read(plan_address(0, 1), plan_upper(4'hF, {3'd0, 3'd0, 3'd0, 3'd0}, 16'd0), "plan A entry 0 in the shadow");
    $display("cycle %0d: plan B active after %0d flips", cycle, reference.flips);
    wait_passes(2);

    // a one-entry plan, swapped in and then swapped out again
    write_entry(0, 300, 4'hF, {3'd7, 3'd4, 3'd3, 3'd2});
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, 1200);
    wait_for_gap(60);
    arm_swap();
    wait_swap();
    $display("cycle %0d: one-entry plan active", cycle);
    epoch_seen.delete();
    for (int pass = 0; pass < 3; pass++) begin
      wait_for_gap(30);
      read_reg(ADDR_EPOCH_LO, data);
      epoch_seen.push_back({16'd0, data});
      wait_passes(1);
    end
    for (int k = 1; k < epoch_seen.size(); k++) begin
      if (epoch_seen[k] - epoch_seen[k - 1] != 1200)
        fail($sformatf("EPOCH of the one-entry plan advanced by %0d, expected 1200", epoch_seen[k] - epoch_seen[k - 1]));
    end
    write_entry(0, 100, 4'hF, {3'd1, 3'd2, 3'd3, 3'd4});
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, 900);
    wait_for_gap(30);
    arm_swap();
    wait_swap();
    wait_passes(2);
    $display("cycle %0d: second one-entry plan active, %0d flips", cycle, reference.flips);

    // Late entries: three starts 200 ns apart. The dwells of entry 1 start
    // about 333 ns late, so a period of 156.25 ns (40,000) leaves their
    // error about two periods from zero on channels 0 to 2.
    for (int ch = 0; ch < 3; ch++) write_reg(beam_address(ADDR_SYMBOL_PERIOD, 8 * ch + 1), 32'd40000);
    write_entry(0, 0, 4'hF, {3'd0, 3'd0, 3'd0, 3'd0});
    write_entry(1, 200, 4'hF, {3'd1, 3'd1, 3'd1, 3'd1});
    write_entry(2, 400, 4'hF, {3'd2, 3'd2, 3'd2, 3'd2});
    write_entry(3, 2400, 4'hF, {3'd3, 3'd3, 3'd3, 3'd3});
    write_reg(ADDR_PLAN_LENGTH, 4);
    write_reg(ADDR_PLAN_PERIOD, 4000);
    write_reg(ADDR_LATE_COUNT, 0);
    wait_for_gap(30);
    arm_swap();
    wait_swap();
    late_before = reference.late_dwells;
    wait_passes(2);
    wait_for_beam(0, 3, 30);
    for (int ch = 0; ch < 3; ch++) read_reg(beam_address(ADDR_LOOP_ERROR, 8 * ch + 1), data);
    read_reg(ADDR_LATE_COUNT, data);
    if (data < 4) fail($sformatf("LATE_COUNT %0d after two passes with two late entries each", data));
    if (reference.late_dwells - late_before < 4) fail("the model saw fewer than four late entries");
    $display("cycle %0d: %0d late entries counted", cycle, data);

    // stop in the long gap; channels keep their dwells
    write_reg(ADDR_PLAN_CONTROL, 0);
    wait_cycles(400);
    read_reg(ADDR_STATUS, status);
    if (status[0]) fail("PLAN_RUNNING after the plan was stopped");
    if (ps_valid != 4'hF) fail("samples stopped with the plan");

    // an armed swap is cleared by a core reset, and a new one completes
    write_entry(0, 0, 4'hF, {3'd4, 3'd4, 3'd4, 3'd4});
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, 1000);
    run_plan_after(1500, epoch);
    wait_passes(1);
    wait_for_gap(30);
    arm_swap();
    wait_cycles(10);
    at_edge_offset();
    assert_core_reset(4);
    wait_cycles(12);
    read_reg(ADDR_STATUS, status);
    if (status != 0) fail($sformatf("STATUS %h after the core reset", status));
    load_tod(48'h0000_0000_8000);
    configure_beams(RATE_60M, 20'd4267, 0);
    enable_channels(16'h100);
    write_entry(0, 0, 4'hF, {3'd6, 3'd6, 3'd6, 3'd6});
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, 1000);
    arm_swap();
    run_plan_after(1500, epoch);
    wait_passes(1);
    write_entry(0, 500, 4'hF, {3'd3, 3'd3, 3'd3, 3'd3});
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, 1000);
    wait_for_gap(30);
    arm_swap();
    wait_swap();
    wait_passes(2);
    read_reg(ADDR_STATUS, status);
    if (status[1]) fail("swap armed after the core reset did not complete");
    $display("cycle %0d: swap after the core reset completed, %0d flips in all", cycle, reference.flips);

    // A plan longer than 128 entries runs every entry and then repeats.
    // Entries from 128 on name other beams than those 128 places earlier.
    for (int k = 0; k < LONG_PLAN; k++) begin
      logic [3:0][2:0] beams;
      for (int ch = 0; ch < 4; ch++) beams[ch] = 3'((k + ch + (k >= 128 ? 4 : 0)) % 8);
      write_entry(k, 32'(600 + k * 560), 4'hF, beams);
    end
    write_reg(ADDR_PLAN_LENGTH, LONG_PLAN);
    write_reg(ADDR_PLAN_PERIOD, 600 + LONG_PLAN * 560);
    write_reg(ADDR_LATE_COUNT, 0);
    wait_for_gap(30);
    arm_swap();
    wait_swap();
    starts_before = reference.dwell_starts[0];
    wait_for_gap(30);
    read_reg(ADDR_EPOCH_LO, data);
    epoch_seen.delete();
    epoch_seen.push_back({16'd0, data});
    wait_passes(1);
    wait_for_gap(30);
    read_reg(ADDR_EPOCH_LO, data);
    epoch_seen.push_back({16'd0, data});
    if (epoch_seen[1] - epoch_seen[0] != 600 + LONG_PLAN * 560)
      fail($sformatf("EPOCH of the %0d-entry plan advanced by %0d", LONG_PLAN, epoch_seen[1] - epoch_seen[0]));
    wait_model();
    if (reference.dwell_starts[0] - starts_before < LONG_PLAN)
      fail($sformatf("%0d dwells in a pass of the %0d-entry plan", reference.dwell_starts[0] - starts_before, LONG_PLAN));
    expect_read(ADDR_LATE_COUNT, 0, "LATE_COUNT after a pass of the long plan");
    $display("cycle %0d: %0d-entry plan ran a whole pass", cycle, LONG_PLAN);

    // a length above 512 is taken as 512
    wait_for_gap(30);
    write_reg(ADDR_PLAN_CONTROL, 0);
    write_reg(ADDR_PLAN_LENGTH, 1000);
    arm_swap();
    read_reg(ADDR_STATUS, status);
    read_reg(ADDR_PLAN_LENGTH, data);
  endtask

  // ---------------------------------------------------------------
  // plan entries just above ToD zero
  // ---------------------------------------------------------------

  // A late first entry is issued in cycle w + 8, where w is the cycle in which
  // the register file performs the write of RUN = 1. Its commands reach the
  // partitions a cycle later and its dwells start DWELL_LEAD cycles after that.
  localparam int LATE_FIRST_START = 8 + 1 + DWELL_LEAD;
  localparam int NEAR_ZERO_RUN_AFTER = 1100;
  localparam int NEAR_ZERO_PERIOD_NS = 1000000;

  // One entry with EPOCH at its reset value 0 and ToD counting from the core
  // reset. The start lies less than 32 steps above zero, so the look-ahead
  // threshold is below zero and the entry must be issued at once and late.
  task automatic run_near_zero(input int offset);
    logic [3:0][2:0] beams;
    logic [47:0] tod;
    logic [31:0] data;
    longint run_cycle;
    longint due;
    string what;

    what = $sformatf("plan_near_zero OFFSET %0d", offset);
    feed_all(100);

    // one beam on each channel
    for (int ch = 0; ch < 4; ch++) begin
      beams[ch] = 3'(ch + 1);
      write_channel(ch, WORD_NOMINAL_RATE + ch + 1, {8'd0, RATE_60M});
      write_channel(ch, WORD_CONTROL, 1);
    end
    write_entry(0, 32'(offset), 4'hF, beams);
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, NEAR_ZERO_PERIOD_NS);
    arm_swap();

    // start the plan about 1,100 cycles after the reset's release
    while (cycle < core_release + NEAR_ZERO_RUN_AFTER) @(posedge clk);
    read_tod(tod);
    watch_pins();
    // The master's first cycle of a write is the one after the slave raised
    // awready, in which the register file performs it.
    write_reg(ADDR_PLAN_CONTROL, 32'h1);
    run_cycle = master.res_lo;
    due = run_cycle + LATE_FIRST_START;
    $display("cycle %0d: %s, EPOCH 0, ToD read %0d ns, RUN written in cycle w = %0d, %0d cycles after the reset", cycle,
             what, tod, run_cycle, run_cycle - core_release);

    // dwell starts at the pins
    while (cycle < due + PIN_CYCLES + 30 && cycle < watchdog_limit) @(negedge clk);
    for (int ch = 0; ch < 4; ch++) begin
      if (pin_starts[ch].size() == 0)
        fail($sformatf("%s: channel %0d started no dwell by cycle %0d; the entry is due at once and late, so its dwells start in cycle %0d (w + %0d)",
                       what, ch, cycle - PIN_CYCLES, due, LATE_FIRST_START));
      else if (pin_starts[ch][0] != due)
        fail($sformatf("%s: channel %0d started its dwell in cycle %0d, due in cycle %0d (w + %0d)", what, ch,
                       pin_starts[ch][0], due, LATE_FIRST_START));
    end
    pin_watch = 0;

    // the issue moved the read-ahead pointer to the next pass
    read_reg(ADDR_EPOCH_LO, data);
    if (data != NEAR_ZERO_PERIOD_NS)
      fail($sformatf("%s: EPOCH_LO reads %0d, but the entry's issue adds the period, %0d", what, data,
                     NEAR_ZERO_PERIOD_NS));
    read_reg(ADDR_LATE_COUNT, data);
    if (data != 1) fail($sformatf("%s: LATE_COUNT reads %0d, expected 1", what, data));
    $display("cycle %0d: %s, dwells due in cycle %0d (w + %0d), LATE_COUNT %0d", cycle, what, due, LATE_FIRST_START,
             data);
    write_reg(ADDR_PLAN_CONTROL, 0);
  endtask

  task automatic test_plan_near_zero();
    int offsets [3];

    offsets = '{0, 200, 266};
    watchdog_limit = 6000;
    bring_up(0);
    foreach (offsets[k]) begin
      if (k > 0) begin
        at_edge_offset();
        assert_core_reset(CORE_RESET_MIN);
        stop_streams();
        while (!rst_n) @(posedge clk);
        wait_cycles(4);
      end
      run_near_zero(offsets[k]);
    end
  endtask

  // ---------------------------------------------------------------
  // FIFOs
  // ---------------------------------------------------------------

  task automatic send_list(input int ch, input int beam, input int count);
    for (int k = 0; k < count; k++) begin
      list_beam[ch].push_back(3'(beam));
      list_data[ch].push_back(random_symbol());
    end
  endtask

  task automatic wait_stall(input int ch, input int cycles);
    int low;
    low = 0;
    while (low < cycles && cycle < watchdog_limit) begin
      @(negedge clk);
      if (fr_ready[ch]) low = 0;
      else low++;
    end
  endtask

  task automatic wait_list_empty(input int ch);
    while (list_beam[ch].size() > 0 || offered[ch]) @(negedge clk);
  endtask

  task automatic test_fifo();
    logic [47:0] epoch;
    logic [31:0] data;
    int pick [4];
    logic [23:0] phase0;
    int underruns;
    logic [7:0] unfed [4];

    unfed = '{8'h20, 8'h80, 8'h48, 8'h01};
    watchdog_limit = 24000;
    bring_up(0);
    load_tod(48'h0000_0000_1000);

    // register isolation between channels
    for (int ch = 0; ch < 4; ch++) begin
      write_channel(ch, WORD_RATE_WINDOW, 32'h100 + ch);
      write_channel(ch, WORD_NOMINAL_RATE + 5, 32'h80_0000 + ch);
      write_channel(ch, WORD_BEAM_ENABLE, 32'hFF);
      for (int other = 0; other < 4; other++) begin
        read_reg(channel_address(other, WORD_RATE_WINDOW), data);
        read_reg(channel_address(other, WORD_NOMINAL_RATE + 5), data);
      end
    end
    for (int ch = 0; ch < 4; ch++) begin
      read_reg(channel_address(ch, WORD_RATE_WINDOW), data);
      if (data != 32'h100 + ch) fail($sformatf("channel %0d RATE_WINDOW %h after writes to the others", ch, data));
    end
    $display("cycle %0d: channel registers kept apart", cycle);

    // Fill every beam of every channel to its depth, and the landing FIFO
    // and skid buffer behind it, until the stream stalls. Then empty the
    // beam by clearing its enable, which discards the symbols that wait.
    for (int b = 0; b < 8; b++) begin
      for (int ch = 0; ch < 4; ch++) begin
        feed_mode[ch] = FEED_LIST;
        send_list(ch, b, FIFO_DEPTH + LANDING_DEPTH + 2);
      end
      for (int ch = 0; ch < 4; ch++) wait_stall(ch, 20);
      for (int ch = 0; ch < 4; ch++) begin
        expect_read(channel_address(ch, WORD_FIFO_LEVEL + b), FIFO_DEPTH, "level of a full beam");
        read_reg(channel_address(ch, WORD_STALL_COUNT + b), data);
        if (data == 0) fail($sformatf("beam %0d of channel %0d stalled its stream but counted no stall", b, ch));
      end
      for (int ch = 0; ch < 4; ch++) write_channel(ch, WORD_BEAM_ENABLE, ~(32'd1 << b) & 32'hFF);
      wait_cycles(10);
      for (int ch = 0; ch < 4; ch++) begin
        expect_read(channel_address(ch, WORD_DISCARD_COUNT + b), LANDING_DEPTH + 2, "symbols discarded by a cleared beam");
        expect_read(channel_address(ch, WORD_FIFO_LEVEL + b), 0, "level of a cleared beam");
        write_channel(ch, WORD_BEAM_ENABLE, 32'hFF);
      end
    end
    for (int ch = 0; ch < 4; ch++) begin
      if (fr_ready[ch] != 1) fail($sformatf("stream %0d still stalled after its beams were emptied", ch));
      for (int b = 0; b < 8; b++) begin
        write_channel(ch, WORD_DISCARD_COUNT + b, 0);
        write_channel(ch, WORD_STALL_COUNT + b, 0);
      end
    end
    $display("cycle %0d: every beam filled, stalled, emptied and counted", cycle);

    configure_beams(RATE_60M, 20'd4267, 1);
    write_reg(ADDR_LOOP_GAINS, {16'h6000, 16'h2000});
    enable_channels(16'h800);

    // fill beam 3 of channels 0 and 3 past its depth while no dwell runs
    for (int ch = 0; ch < 4; ch += 3) begin
      feed_mode[ch] = FEED_LIST;
      send_list(ch, 3, FIFO_DEPTH + 20);
      send_list(ch, 1, 10);
    end
    wait_stall(0, 30);
    wait_stall(3, 30);
    read_reg(channel_address(0, WORD_FIFO_LEVEL + 3), data);
    if (data != FIFO_DEPTH) fail($sformatf("full beam FIFO level %0d", data));
    read_reg(channel_address(0, WORD_STALL_COUNT + 3), data);
    if (data == 0) fail("a full beam stalled no cycle");
    // The other counters hold their cleared value while beam 3 stalls at the head.
    for (int ch = 0; ch < 4; ch += 3) begin
      for (int b = 0; b < 8; b++) begin
        if (b != 3) begin
          read_reg(channel_address(ch, WORD_STALL_COUNT + b), data);
          if (data != 0) fail($sformatf("beam %0d counted %0d stalls while beam %0d stalled", 8 * ch + b, data,
                                        8 * ch + 3));
        end
      end
    end
    if (fr_ready[0]) fail("channel 0 stream not stalled behind its full beam");
    $display("cycle %0d: channel 0 stalled behind its full beam 3", cycle);

    // clear beam 5 of channel 1 with symbols in it, then send it more
    feed_mode[1] = FEED_LIST;
    send_list(1, 5, 40);
    wait_list_empty(1);
    wait_cycles(40);
    read_reg(channel_address(1, WORD_FIFO_LEVEL + 5), data);
    if (data != 40) fail($sformatf("beam 13 FIFO level %0d after 40 symbols", data));
    write_channel(1, WORD_BEAM_ENABLE, 32'hDF);
    wait_cycles(10);
    read_reg(channel_address(1, WORD_FIFO_LEVEL + 5), data);
    if (data != 0) fail($sformatf("cleared beam FIFO level %0d", data));
    send_list(1, 5, 12);
    wait_list_empty(1);
    wait_cycles(40);
    read_reg(channel_address(1, WORD_DISCARD_COUNT + 5), data);
    if (data != 12) fail($sformatf("DISCARD_COUNT %0d for 12 symbols to a disabled beam", data));
    read_reg(channel_address(1, WORD_FIFO_LEVEL + 5), data);
    write_channel(1, WORD_BEAM_ENABLE, 32'hFF);
    wait_cycles(10);
    send_list(1, 5, 30);
    wait_list_empty(1);
    $display("cycle %0d: a cleared beam emptied and counted its discards", cycle);

    // every beam dwells once; one beam of each channel, two of channel 2, are never fed
    feed_mode[1] = FEED_PACED;
    feed_mode[2] = FEED_PACED;
    for (int ch = 0; ch < 4; ch++) feed_beams[ch] = ~unfed[ch];
    wait_cycles(300);
    for (int k = 0; k < 8; k++) begin
      logic [3:0][2:0] beams;
      for (int ch = 0; ch < 4; ch++) beams[ch] = 3'((k + 3) % 8);
      write_entry(k, 32'(k * 2400), 4'hF, beams);
    end
    write_reg(ADDR_PLAN_LENGTH, 8);
    write_reg(ADDR_PLAN_PERIOD, 19200);
    send_list(0, 4, 100);
    send_list(3, 4, 100);
    arm_swap();
    run_plan_after(2000, epoch);
    wait_model();
    while (reference.dwell_starts[0] == 0) @(negedge clk);
    wait_list_empty(0);
    wait_list_empty(3);
    if (fr_ready[0] != 1 || fr_ready[3] != 1) fail("stream still stalled after its full beam started to drain");
    feed_mode[0] = FEED_PACED;
    feed_mode[3] = FEED_PACED;
    wait_passes(1);
    wait_for_gap(40);
    for (int ch = 0; ch < 4; ch++) read_reg(channel_address(ch, WORD_CHANNEL_STATUS), data);
    for (int ch = 0; ch < 4; ch++) begin
      for (int b = 0; b < 8; b++) begin
        if (unfed[ch][b]) begin
          read_reg(channel_address(ch, WORD_UNDERRUN_COUNT + b), data);
          underruns = reference.beam_underruns(8 * ch + b);
          if (data == 0 || underruns == 0) fail($sformatf("beam %0d never underran", 8 * ch + b));
          $display("cycle %0d: beam %0d counted %0d underruns and gave zero samples", cycle, 8 * ch + b, data);
        end
      end
    end

    // The stall count of a full beam that drained ends with the cycle in
    // which its last waiting symbol was written, equal in both channels.
    for (int ch = 0; ch < 4; ch += 3) begin
      read_reg(channel_address(ch, WORD_STALL_COUNT + 3), data);
      if (longint'(data) != reference.beam_stalls(8 * ch + 3))
        fail($sformatf("channel %0d counted %0d stalls of its full beam 3, expected %0d", ch, data,
                       reference.beam_stalls(8 * ch + 3)));
    end
    wait_for_gap(40);
    write_channel(2, WORD_UNDERRUN_COUNT + 6, 0);
    read_reg(channel_address(2, WORD_UNDERRUN_COUNT + 6), data);

    // four stamps in one cycle: one beam per channel with the same phase
    wait_model();
    pick[0] = -1;
    for (int b = 0; b < 8; b++) begin
      if (pick[0] < 0 && reference.candidates(b) == 1) pick[0] = b;
    end
    if (pick[0] < 0) pick[0] = 0;
    phase0 = reference.beam_phase(pick[0]);
    for (int ch = 1; ch < 4; ch++) begin
      pick[ch] = -1;
      for (int b = 0; b < 8; b++) begin
        if (pick[ch] < 0 && reference.candidates(8 * ch + b) == 1 && reference.beam_phase(8 * ch + b) == phase0)
          pick[ch] = b;
      end
      if (pick[ch] < 0) begin
        fail($sformatf("channel %0d has no beam in phase with beam %0d", ch, pick[0]));
        pick[ch] = 0;
      end
    end
    $display("cycle %0d: beams %0d %0d %0d %0d share one phase", cycle, pick[0], 8 + pick[1], 16 + pick[2],
             24 + pick[3]);
    write_entry(0, 0, 4'hF, {3'(pick[3]), 3'(pick[2]), 3'(pick[1]), 3'(pick[0])});
    write_entry(1, 2000, 4'hF, {3'(7 - pick[3]), 3'(7 - pick[2]), 3'(7 - pick[1]), 3'(7 - pick[0])});
    write_reg(ADDR_PLAN_LENGTH, 2);
    write_reg(ADDR_PLAN_PERIOD, 4000);
    wait_for_gap(40);
    arm_swap();
    wait_swap();
    wait_for_gap(40);
    write_reg(ADDR_LOOP_CONTROL, 1);
    wait_passes(3);
    wait_for_gap(40);
    for (int ch = 0; ch < 4; ch++) read_reg(beam_address(ADDR_LOOP_ERROR, 8 * ch + pick[ch]), data);
    for (int ch = 0; ch < 4; ch++) read_reg(channel_address(ch, WORD_RATE_ACC + pick[ch]), data);
    wait_model();
    if (reference.four_stamp_cycles < 2) fail($sformatf("%0d cycles with four stamps", reference.four_stamp_cycles));
    $display("cycle %0d: %0d cycles with four stamps, %0d corrections", cycle, reference.four_stamp_cycles,
             reference.corrections_applied);
  endtask

  // ---------------------------------------------------------------
  // FIFO availability bound
  // ---------------------------------------------------------------

  // Each channel's waiting beam gets a burst of four symbols before every
  // start, timed from the model's NCO phase so that its last symbol is
  // consumed exactly EDGE_GAP cycles after its write, and the others no
  // sooner. The active beam shares the waiting beam's SRAM and also runs at
  // or just below 2/3, so it takes two of every three reads.
  localparam int EDGE_GAP = 11;
  localparam int EDGE_BURSTS = 16;
  localparam int EDGE_SPLIT_NS = 900;

  // framer transfer to FIFO write, with the link idle
  localparam int EDGE_LINK_DELAY = 2;

  // A period of 217.2 cycles moves each start against the strobes from pass
  // to pass.
  localparam int EDGE_PERIOD_NS = 1810;

  // rates of the active (0) and the waiting (1) beam
  logic [1:0][23:0] edge_rate [4];

  bit edge_on = 0;
  longint edge_issue = -1;
  longint edge_check_at = -1;
  int edge_errors_before;
  int edge_plans = 0;
  int edge_bursts [4];
  int edge_skipped [4];
  bit edge_open [4];
  bit edge_strobe_seen [4];
  longint edge_release [4];
  longint edge_start [4];
  longint edge_write [4][4];
  longint edge_consume [4][4];
  int edge_first [4];

  // cycles in which a dwell starting in cycle start consumes its first four
  // symbols, from the beam's phase after cycle from; return how many were found
  function automatic int consumptions(input logic [23:0] phase, input logic [23:0] rate, input longint from,
                                      input longint start, output longint consume [4]);
    logic [24:0] sum;
    int k;
    k = 0;
    consume = '{-1, -1, -1, -1};
    for (longint n = from + 1; n < start + 64 && k < 4; n++) begin
      sum = {1'b0, phase} + {1'b0, rate};
      phase = sum[23:0];
      if (n == start) begin
        consume[0] = n;
        consume[1] = n;
        k = 2;
      end
      if (n >= start && sum[24]) begin
        consume[k] = n;
        k++;
      end
    end
    return k;
  endfunction

  // plan one burst per channel for the dwell start in cycle start
  function automatic void plan_bursts(input longint start);
    longint last;
    int planned;
    last = start;
    planned = 0;
    for (int ch = 0; ch < 4; ch++) begin
      int g;
      bit agreed;
      longint consume [4];
      longint other [4];
      longint write [4];
      g = 8 * ch + int'(edge_waiting[ch]);

      // The model must hold none of the beam's symbols, so that the burst is
      // the first four that the dwell takes, and every phase that it still
      // keeps for the beam must give the same consumption cycles.
      agreed = reference.candidates(g) > 0 && reference.beam_level(g) == 0 && reference.in_flight[g] == 0;
      for (int h = 0; agreed && h < reference.candidates(g); h++) begin
        if (consumptions(reference.beams[g][h].phase, edge_rate[ch][1], reference.model_cycle, start, other) < 4)
          agreed = 0;
        if (h == 0) consume = other;
        for (int j = 0; j < 4; j++) if (other[j] != consume[j]) agreed = 0;
      end
      if (!agreed) begin
        edge_skipped[ch]++;
        continue;
      end

      // write the last symbol EDGE_GAP cycles ahead, the others as late as order allows
      write[3] = consume[3] - EDGE_GAP;
      for (int j = 2; j >= 0; j--)
        write[j] = consume[j] - EDGE_GAP < write[j + 1] ? consume[j] - EDGE_GAP : write[j + 1] - 1;
      if (write[0] - EDGE_LINK_DELAY <= cycle) begin
        fail($sformatf("fifo_edge: channel %0d plans its burst for cycle %0d too late", ch, start));
        continue;
      end
      edge_offers[ch].delete();
      for (int j = 0; j < 4; j++) edge_offers[ch].push_back(write[j] - EDGE_LINK_DELAY);
      edge_quiet[ch] = 1;
      edge_release[ch] = consume[3] + 2;

      // keep what the checks after the burst need
      edge_open[ch] = 1;
      edge_strobe_seen[ch] = 0;
      edge_start[ch] = start;
      edge_write[ch] = write;
      edge_consume[ch] = consume;
      edge_first[ch] = int'(symbols_sent[g]);
      edge_bursts[ch]++;
      planned++;
      if (consume[3] > last) last = consume[3];
    end
    edge_plans++;
    edge_errors_before = reference.errors;
    edge_check_at = last + 8;
    $display("cycle %0d: burst %0d, %0d channels, for the dwell start in cycle %0d", cycle, edge_plans, planned, start);
  endfunction

  // Check that every burst was written, started and consumed as planned,
  // and that the model found nothing wrong while the bursts were used.
  function automatic void check_bursts();
    for (int ch = 0; ch < 4; ch++) begin
      int g;
      if (!edge_open[ch]) continue;
      edge_open[ch] = 0;
      g = 8 * ch + int'(edge_waiting[ch]);
      for (int j = 0; j < 4; j++) begin
        if (edge_first[ch] + j >= reference.symbol_cycle[g].size())
          fail($sformatf("fifo_edge: channel %0d, symbol %0d of burst %0d never reached the FIFO", ch, j, edge_plans));
        else if (reference.symbol_cycle[g][edge_first[ch] + j] != edge_write[ch][j])
          fail($sformatf("fifo_edge: channel %0d, symbol %0d of burst %0d written in cycle %0d, planned %0d", ch, j,
                         edge_plans, reference.symbol_cycle[g][edge_first[ch] + j], edge_write[ch][j]));
      end
      if (reference.start_log[g].size() == 0 || reference.start_log[g][reference.start_log[g].size() - 1] != edge_start[ch])
        fail($sformatf("fifo_edge: channel %0d did not start beam %0d in cycle %0d", ch, g, edge_start[ch]));
      if (!edge_strobe_seen[ch])
        fail($sformatf("fifo_edge: channel %0d, beam %0d had no strobe in cycle %0d for the last symbol of burst %0d", ch,
                       g, edge_consume[ch][3], edge_plans));
    end
    if (reference.errors != edge_errors_before)
      fail($sformatf("fifo_edge: burst %0d: %0d model errors while symbols written %0d cycles before their consumption were used",
                     edge_plans, reference.errors - edge_errors_before, EDGE_GAP));
  endfunction

  // The model steps one cycle at every falling edge, so each strobe of a
  // beam stays in last_strobe for at least one edge.
  always @(negedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (edge_open[ch] && reference.last_strobe[8 * ch + int'(edge_waiting[ch])] == edge_consume[ch][3])
        edge_strobe_seen[ch] = 1;
    end
    if (edge_on && reference.running && reference.issue_planned && reference.next_entry == 1
        && reference.issue_lo != edge_issue && edge_check_at < 0) begin
      edge_issue = reference.issue_lo;
      if (reference.issue_hi != reference.issue_lo || reference.issue_late)
        fail($sformatf("fifo_edge: entry 1 issues in cycles %0d to %0d", reference.issue_lo, reference.issue_hi));
      else
        plan_bursts(reference.issue_lo + DWELL_LEAD);
    end
    if (edge_check_at >= 0 && reference.model_cycle >= edge_check_at) begin
      check_bursts();
      edge_check_at = -1;
    end
    for (int ch = 0; ch < 4; ch++) begin
      if (edge_quiet[ch] && edge_offers[ch].size() == 0 && cycle > edge_release[ch]) edge_quiet[ch] = 0;
    end
  end

  task automatic test_fifo_edge();
    logic [47:0] epoch;
    logic [3:0][2:0] active_beams;
    logic [3:0][2:0] waiting_beams;
    int fewest;

    edge_active = '{3'd0, 3'd0, 3'd4, 3'd6};
    edge_waiting = '{3'd1, 3'd1, 3'd5, 3'd7};
    edge_rate = '{{24'hAA_AAAA, 24'hAA_AAAA}, {24'hAA_0000, 24'hAA_0000}, {24'hAA_0000, 24'hAA_AAAA},
                  {24'hAA_AAAA, 24'hAA_0000}};
    for (int ch = 0; ch < 4; ch++) begin
      edge_bursts[ch] = 0;
      edge_skipped[ch] = 0;
      edge_open[ch] = 0;
      edge_strobe_seen[ch] = 0;
      edge_quiet[ch] = 0;
      edge_offers[ch].delete();
    end
    watchdog_limit = 12000;
    bring_up(0);

    // write the rates after random waits, so that the NCO phases differ from seed to seed
    for (int ch = 0; ch < 4; ch++) begin
      active_beams[ch] = edge_active[ch];
      waiting_beams[ch] = edge_waiting[ch];
      wait_cycles($urandom_range(0, 15));
      write_channel(ch, WORD_NOMINAL_RATE + int'(edge_active[ch]), {8'd0, edge_rate[ch][0]});
      wait_cycles($urandom_range(0, 15));
      write_channel(ch, WORD_NOMINAL_RATE + int'(edge_waiting[ch]), {8'd0, edge_rate[ch][1]});
      $display("fifo_edge: channel %0d, beam %0d active at %h, beam %0d waiting at %h", ch, edge_active[ch],
               edge_rate[ch][0], edge_waiting[ch], edge_rate[ch][1]);
    end
    enable_channels(16'h0);

    // fill the active beams, and give each waiting beam symbols for its first dwell
    for (int ch = 0; ch < 4; ch++) begin
      feed_mode[ch] = FEED_LIST;
      send_list(ch, int'(edge_active[ch]), 100);
      send_list(ch, int'(edge_waiting[ch]), 30);
    end
    for (int ch = 0; ch < 4; ch++) wait_list_empty(ch);

    // active beams from offset 0, waiting beams from EDGE_SPLIT_NS
    write_entry(0, 0, 4'hF, active_beams);
    write_entry(1, EDGE_SPLIT_NS, 4'hF, waiting_beams);
    write_reg(ADDR_PLAN_LENGTH, 2);
    write_reg(ADDR_PLAN_PERIOD, EDGE_PERIOD_NS);
    for (int ch = 0; ch < 4; ch++) feed_mode[ch] = FEED_EDGE;
    edge_on = 1;
    arm_swap();
    run_plan_after(2000, epoch);
    $display("cycle %0d: plan running from epoch %0d, bursts %0d cycles ahead of their consumption", cycle, epoch,
             EDGE_GAP);

    // run until every channel has had its bursts checked
    forever begin
      fewest = edge_bursts[0];
      for (int ch = 1; ch < 4; ch++) if (edge_bursts[ch] < fewest) fewest = edge_bursts[ch];
      if (fewest >= EDGE_BURSTS || cycle >= watchdog_limit - 1000) break;
      @(negedge clk);
    end
    edge_on = 0;
    while (edge_check_at >= 0 && cycle < watchdog_limit) @(negedge clk);
    for (int ch = 0; ch < 4; ch++) begin
      $display("fifo_edge: channel %0d, %0d bursts, %0d dwells of beam %0d without one", ch, edge_bursts[ch],
               edge_skipped[ch], 8 * ch + int'(edge_waiting[ch]));
      if (edge_bursts[ch] < EDGE_BURSTS)
        fail($sformatf("fifo_edge: channel %0d had %0d bursts, fewer than %0d", ch, edge_bursts[ch], EDGE_BURSTS));
    end
  endtask

  // ---------------------------------------------------------------
  // counters
  // ---------------------------------------------------------------

  // Every event counter saturates at 65535: a full beam that stalls its
  // stream, a disabled beam that discards a symbol in every cycle, and a
  // dwell at a rate of almost 1 on a beam that is never fed. Channel 0 holds
  // the stall and the dwell, so that the partition's own coverage sees both.
  // A beam of channel 0 without a dwell reads zero underruns while beam 2
  // underruns in the cycle of the read.
  task automatic test_counters();
    logic [47:0] epoch;
    logic [31:0] data;

    watchdog_limit = 76000;
    bring_up(0);
    load_tod(48'h0000_0000_1000);
    write_channel(0, WORD_NOMINAL_RATE + 2, 32'hFF_FFFF);
    write_channel(0, WORD_CONTROL, 1);
    write_channel(1, WORD_BEAM_ENABLE, 32'hFD);
    write_entry(0, 0, 4'b0001, {3'd0, 3'd0, 3'd0, 3'd2});
    write_reg(ADDR_PLAN_LENGTH, 1);
    write_reg(ADDR_PLAN_PERIOD, 32'hFFFF_FFFF);
    arm_swap();
    run_plan_after(1000, epoch);
    feed_mode[0] = FEED_LIST;
    send_list(0, 0, FIFO_DEPTH + 1);
    feed_mode[1] = FEED_PACED;
    feed_beams[1] = 8'h02;
    wait_model();
    while (reference.dwell_starts[0] == 0) @(negedge clk);
    $display("cycle %0d: beam 0 stalls, beam 9 discards, beam 2 underruns", cycle);

    // read each count on its way up, then once it has saturated
    for (int k = 0; k < 8; k++) begin
      wait_cycles(8000);
      read_reg(channel_address(0, WORD_STALL_COUNT), data);
      read_reg(channel_address(1, WORD_DISCARD_COUNT + 1), data);
      read_reg(channel_address(0, WORD_UNDERRUN_COUNT + 2), data);
      $display("cycle %0d: %0d underruns of beam 2", cycle, data);
      // beam 5 of the same channel has no dwell, so its count reads zero
      // while beam 2 underruns in the cycle of the read
      read_reg(channel_address(0, WORD_UNDERRUN_COUNT + 5), data);
      if (data != 0) fail($sformatf("beam 5 counted %0d underruns while only beam 2 underran", data));
    end
    wait_model();
    while (reference.beam_underruns(2) < 65536 || reference.beam_stalls(0) < 65536
           || reference.beam_discards(9) < 65536) @(negedge clk);
    wait_cycles(LAG_MARGIN);
    expect_read(channel_address(0, WORD_STALL_COUNT), 32'hFFFF, "saturated STALL_COUNT");
    expect_read(channel_address(1, WORD_DISCARD_COUNT + 1), 32'hFFFF, "saturated DISCARD_COUNT");
    expect_read(channel_address(0, WORD_UNDERRUN_COUNT + 2), 32'hFFFF, "saturated UNDERRUN_COUNT");

    // stop every event, clear the counters and count again from zero
    feed_mode[1] = FEED_OFF;
    write_channel(0, WORD_CONTROL, 0);
    write_channel(0, WORD_BEAM_ENABLE, 32'hFE);
    wait_cycles(20);
    write_channel(0, WORD_STALL_COUNT, 0);
    write_channel(1, WORD_DISCARD_COUNT + 1, 0);
    write_channel(0, WORD_UNDERRUN_COUNT + 2, 0);
    expect_read(channel_address(0, WORD_STALL_COUNT), 0, "STALL_COUNT after a clear");
    expect_read(channel_address(1, WORD_DISCARD_COUNT + 1), 0, "DISCARD_COUNT after a clear");
    expect_read(channel_address(0, WORD_UNDERRUN_COUNT + 2), 0, "UNDERRUN_COUNT after a clear");
    feed_mode[1] = FEED_LIST;
    send_list(1, 1, 5);
    wait_list_empty(1);
    wait_cycles(10);
    expect_read(channel_address(1, WORD_DISCARD_COUNT + 1), 5, "DISCARD_COUNT counting again");
  endtask

  // ---------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------

  task automatic start_traffic();
    logic [47:0] epoch;
    feed_all(80);
    load_tod(48'h0000_0004_0000);
    configure_beams(RATE_60M, 20'd4267, 1);
    write_reg(ADDR_LOOP_GAINS, {16'h4000, 16'h1000});
    write_reg(ADDR_LOOP_CONTROL, 1);
    enable_channels(16'h800);
    write_hopping_plan(4, 1000, 1);
    arm_swap();
    run_plan_after(2000, epoch);
  endtask

  // an access offered in the first cycle after a reset must complete normally
  task automatic access_after_reset(input string what);
    logic [31:0] data;
    logic [1:0] response;
    read_full(ADDR_ID, data, response);
    if (response != RESP_OKAY || data[31:16] != 16'hBAE0)
      fail($sformatf("%s: first access read ID %h with response %b", what, data, response));
  endtask

  // cycles from the offer of an undisturbed access to its response
  task automatic transfer_span(input bit write, input logic [15:0] address, input logic [31:0] value, output int span);
    longint offered;
    logic [31:0] data;
    at_edge_offset();
    offered = cycle;
    if (write) write_reg(address, value);
    else read_reg(address, data);
    span = int'(master.res_hi - offered);
  endtask

  // A read of ID offered in a core reset is taken either at the first aclk
  // edges after the assertion, and then ends with SLVERR, or after the reset.
  task automatic read_in_core_reset(input string what);
    logic [31:0] data;
    logic [1:0] response;
    if (rst_n) fail($sformatf("bench timing: %s offered after rst_n rose", what));
    read_full(ADDR_ID, data, response);
    if (master.res_in_reset) begin
      if (response != RESP_SLVERR || data != 0)
        fail($sformatf("%s, taken in the core reset, gave %h with response %b", what, data, response));
      $display("cycle %0d: %s taken in the core reset and answered SLVERR", cycle, what);
    end else begin
      if (master.res_lo <= core_release)
        fail($sformatf("%s accepted in cycle %0d, the core reset ended in cycle %0d", what, master.res_lo + 1,
                       core_release));
      if (response != RESP_OKAY || data[31:16] != 16'hBAE0)
        fail($sformatf("%s gave %h with response %b", what, data, response));
      $display("cycle %0d: %s accepted after the core reset", cycle, what);
    end
  endtask

  // beams that no dwell of the traffic plan uses, by channel
  localparam int STALL_BEAM [4] = '{7, 7, 0, 0};
  localparam int DISCARD_BEAM [4] = '{4, 0, 6, 7};

  // A counter that kept its count through a core reset must have one to
  // keep. A counter of beam 0 matters most, because each bank's adder
  // reads beam 0 while the core is in reset.
  task automatic check_counts_left();
    int left [3];
    wait_model();
    left = '{0, 0, 0};
    for (int g = 0; g < NUM_BEAMS; g++) begin
      if (reference.beam_underruns(g) > 0) left[0]++;
      if (reference.beam_stalls(g) > 0) left[1]++;
      if (reference.beam_discards(g) > 0) left[2]++;
    end
    for (int ch = 0; ch < 4; ch++) begin
      if (reference.beam_stalls(8 * ch + STALL_BEAM[ch]) == 0)
        fail($sformatf("bench: beam %0d stalled no cycle before the core reset", 8 * ch + STALL_BEAM[ch]));
      if (reference.beam_discards(8 * ch + DISCARD_BEAM[ch]) == 0)
        fail($sformatf("bench: beam %0d discarded no symbol before the core reset", 8 * ch + DISCARD_BEAM[ch]));
    end
    if (reference.beam_underruns(0) == 0) fail("bench: beam 0 counted no underrun before the core reset");
    $display("cycle %0d: before the core reset %0d underrun, %0d stall and %0d discard counters hold a count", cycle,
             left[0], left[1], left[2]);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    int delay;
    int span [2];
    int sweep_end;
    int outcomes [3];

    watchdog_limit = 24000;
    bring_up(0);
    start_traffic();
    wait_passes(1);
    wait_cycles($urandom_range(50, 400));

    // cut a partition read with the core reset
    fork
      begin
        axi_start(0, channel_address(3, WORD_FIFO_LEVEL + 2), 0, 4'hF, 0);
        axi_wait();
      end
      begin
        while (!master.read_outstanding) @(posedge clk);
        delay = $urandom_range(1, 4);
        repeat (delay) @(posedge clk);
        #2;
        $display("cycle %0d: core reset for %0d cycles, %0d cycles into a read", cycle, CORE_RESET_MIN, delay);
        assert_core_reset(CORE_RESET_MIN);
        stop_streams();
      end
    join
    report_access(0, channel_address(3, WORD_FIFO_LEVEL + 2), 0, 4'hF);

    // OKAY only for a result shown before the reset reached the slave, by
    // the fourth aclk edge after the assertion
    if (master.res_response != RESP_SLVERR && master.res_hi > core_assert + 8)
      fail($sformatf("read cut by the core reset answered %b in cycle %0d, the reset asserted in cycle %0d",
                     master.res_response, master.res_hi, core_assert));
    while (!rst_n) @(posedge clk);
    access_after_reset("core reset");

    // reset values
    expect_read(ADDR_STATUS, 0, "STATUS after the core reset");
    expect_read(channel_address(1, WORD_CONTROL), 0, "CONTROL after the core reset");
    expect_read(channel_address(2, WORD_NOMINAL_RATE + 3), 0, "NOMINAL_RATE after the core reset");
    expect_read(ADDR_LOOP_CONTROL, 0, "LOOP_CONTROL after the core reset");
    expect_read(ADDR_TOD_STEP, TOD_STEP_RESET, "TOD_STEP after the core reset");
    read_reg(ADDR_TOD_LO, data);
    read_reg(channel_address(0, WORD_FIFO_LEVEL), data);
    if (data != 0) fail($sformatf("FIFO_LEVEL %0d after the core reset", data));
    if (!stretch_seen) $display("note: axi_clk kept its phase through the core reset");

    // traffic again
    start_traffic();
    wait_passes(3);
    $display("cycle %0d: traffic after the core reset, %0d samples compared", cycle, reference.samples_checked);

    // Starve beam 0 of channel 0 until its dwells underrun, and stop
    // feeding one beam of each channel that no dwell uses, then disable it.
    // No symbol may be on its way to a beam while its enable changes.
    feed_beams[0] = 8'hFE;
    for (int ch = 0; ch < 4; ch++) feed_beams[ch] &= ~(8'd1 << DISCARD_BEAM[ch]);
    wait_passes(3);
    for (int ch = 0; ch < 4; ch++) write_channel(ch, WORD_BEAM_ENABLE, ~(32'd1 << DISCARD_BEAM[ch]) & 32'hFF);
    wait_cycles(10);

    // Send each disabled beam symbols to discard, then stall every stream
    // behind a full beam that no dwell drains, and reset the core with a
    // read offered. No symbol that the top held at the reset reaches a beam
    // FIFO after it. The slave can take the read at the first aclk edges of
    // the reset, so a second read is offered while rst_n is still low.
    for (int ch = 0; ch < 4; ch++) begin
      feed_mode[ch] = FEED_LIST;
      send_list(ch, DISCARD_BEAM[ch], 20);
      send_list(ch, STALL_BEAM[ch], FIFO_DEPTH + 16);
    end
    for (int ch = 0; ch < 4; ch++) wait_stall(ch, 30);
    if (fr_ready != 0) fail($sformatf("streams not stalled behind full beams, fr_ready %b", fr_ready));
    read_reg(channel_address(3, WORD_FIFO_LEVEL + STALL_BEAM[3]), data);
    check_counts_left();
    at_edge_offset();
    assert_core_reset(12);
    stop_streams();
    wait_cycles(2);
    read_in_core_reset("read offered in the core reset");
    if (!rst_n) read_in_core_reset("second read offered in the core reset");
    for (int g = 0; g < NUM_BEAMS; g++)
      expect_read(channel_address(g / 8, WORD_FIFO_LEVEL + g % 8), 0, "FIFO_LEVEL after a reset with stalled streams");
    $display("cycle %0d: FIFOs empty after the reset with stalled streams", cycle);

    // every event counter reads its reset value
    for (int g = 0; g < NUM_BEAMS; g++) begin
      expect_read(channel_address(g / 8, WORD_UNDERRUN_COUNT + g % 8), 0, "UNDERRUN_COUNT after the core reset");
      expect_read(channel_address(g / 8, WORD_STALL_COUNT + g % 8), 0, "STALL_COUNT after the core reset");
      expect_read(channel_address(g / 8, WORD_DISCARD_COUNT + g % 8), 0, "DISCARD_COUNT after the core reset");
    end
    $display("cycle %0d: 96 event counters read after the core reset", cycle);

    // Sweep a core reset of the minimum length over every cycle of a
    // partition write and read, and offer them in each cycle of the reset
    // and of the release that follows. A write taken before the reset or in
    // its first aclk edges is lost, and an OKAY read taken before it returns
    // the value written ahead of it.
    transfer_span(1, channel_address(1, WORD_RATE_WINDOW), 32'h0123, span[0]);
    transfer_span(0, channel_address(1, WORD_RATE_WINDOW), 0, span[1]);
    sweep_end = ((span[0] > span[1]) ? span[0] : span[1]) + 2;
    outcomes = '{0, 0, 0};
    for (int sweep = -2 * CORE_SWEEP_LEAD; sweep < 2 * sweep_end; sweep++) begin
      bit write;
      bit taken_in_reset;
      bit taken_after;
      int offset;
      logic [15:0] address;
      logic [31:0] value;
      write = (sweep & 1) == 0;
      offset = sweep >>> 1;
      address = channel_address(1, WORD_RATE_WINDOW);
      value = 32'h0100 + (sweep & 'hFF);
      if (!write) write_reg(address, value);
      at_edge_offset();
      fork
        begin
          repeat (-offset) @(posedge clk);
          axi_start(write ? 1 : 0, address, value, 4'hF, 0);
          axi_wait();
          report_access(write, address, value, 4'hF);
        end
        begin
          if (offset > 0) begin
            repeat (offset) @(posedge clk);
            #2;
          end
          assert_core_reset(CORE_RESET_MIN);
        end
      join
      taken_in_reset = master.res_in_reset;
      taken_after = !taken_in_reset && master.res_lo >= core_assert;
      if (taken_in_reset) outcomes[0]++;
      else if (taken_after) outcomes[2]++;
      else outcomes[1]++;
      if (!write && master.res_response == RESP_OKAY && !taken_in_reset && !taken_after && master.res_data != value)
        fail($sformatf("read taken %0d cycles before the core reset answered OKAY with %h, expected %h",
                       core_assert - master.res_lo, master.res_data, value));

      // read back what the write left
      while (!rst_n) @(posedge clk);
      access_after_reset($sformatf("core reset %0d cycles into a transfer", offset));
      read_reg(address, data);
      if (write && data != (taken_after ? value : 0))
        fail($sformatf("RATE_WINDOW reads %h after a write of %h with rst_n asserted %0d cycles after its offer, taken %0s",
                       data, value, offset, taken_in_reset ? "in the reset" : (taken_after ? "after it" : "before it")));
    end
    $display("cycle %0d: core reset swept from %0d cycles before to %0d after the offer of a write and a read", cycle,
             CORE_SWEEP_LEAD, sweep_end - 1);
    $display("cycle %0d: %0d accesses taken in the reset, %0d before it, %0d after it", cycle, outcomes[0], outcomes[1],
             outcomes[2]);
    $display("cycle %0d: handshakes at aclk edges up to %0d after rst_n asserted, and from %0d after the core left reset",
             cycle, master.latest_taken_in_reset, master.earliest_taken_after_reset);

    // In test mode each reset synchronizer passes its pin, so the core
    // leaves reset on the first edge after rst_n rises.
    master.monitor_on = 0;
    at_edge_offset();
    core_assert = cycle;
    reference.core_reset(core_assert, core_assert + 12);
    rst_n = 0;
    wait_cycles(4);
    #2;
    test_mode = 1;
    @(posedge clk);
    #2;
    rst_n = 1;
    core_release = cycle;
    @(posedge clk);
    #1;
    if (fr_ready != 4'hF) fail($sformatf("in test mode fr_ready %b on the first edge after rst_n rose", fr_ready));
    rst_n = 0;
    #1;
    if (fr_ready != 0) fail($sformatf("in test mode fr_ready %b just after rst_n fell", fr_ready));
    @(posedge clk);
    #2;
    test_mode = 0;
    // Out of test mode the core leaves reset on the third edge after rst_n
    // rises, so the registered fr_ready first rises on the fourth.
    while (cycle < core_assert + 12) @(posedge clk);
    #2;
    rst_n = 1;
    core_release = cycle;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      if (fr_ready != ((edge_count == 4) ? 4'hF : 4'h0))
        fail($sformatf("fr_ready %b on edge %0d after the core reset ended", fr_ready, edge_count));
    end
    master.monitor_on = 1;
    access_after_reset("core reset through test mode");
    $display("cycle %0d: test mode passed the core reset from its pin", cycle);
  endtask

  // axi_rst_n while the core answers a partition read
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    int sweep;
    int span [2];
    int sweep_end;

    watchdog_limit = 16000;
    bring_up(0);
    start_traffic();
    wait_passes(1);

    fork
      begin
        axi_start(0, channel_address(2, WORD_RATE_WINDOW), 0, 4'hF, 0);
        axi_wait();
      end
      begin
        while (!master.read_outstanding) @(posedge clk);
        repeat (2) @(posedge clk);
        #2;
        $display("cycle %0d: AXI reset for %0d cycles during a partition read", cycle, AXI_RESET_MIN);
        assert_axi_reset(AXI_RESET_MIN);
      end
    join
    if (!master.res_aborted) fail("read answered although the AXI reset cut it");
    while (!axi_rst_n) @(posedge clk);
    access_after_reset("AXI reset");
    wait_cycles(40);
    expect_read(channel_address(1, WORD_CONTROL), 1, "partition read after the AXI reset");

    // sweep the assertion across every cycle of a write and a read
    transfer_span(1, beam_address(ADDR_DELAY_TARGET, 31), 32'h0FFF, span[0]);
    transfer_span(0, channel_address(3, WORD_RATE_WINDOW), 0, span[1]);
    sweep_end = ((span[0] > span[1]) ? span[0] : span[1]) + 2;
    if (sweep_end < 28) sweep_end = 28;
    for (sweep = 0; sweep < 2 * sweep_end; sweep++) begin
      bit write;
      int offset;
      logic [15:0] address;
      write = sweep % 2 == 0;
      offset = sweep / 2;
      address = write ? beam_address(ADDR_DELAY_TARGET, 31) : channel_address(3, WORD_RATE_WINDOW);
      at_edge_offset();
      fork
        begin
          axi_start(write ? 1 : 0, address, 32'h1000 + sweep, 4'hF, 0);
          axi_wait();
          report_access(write, address, 32'h1000 + sweep, 4'hF);
        end
        begin
          repeat (offset) @(posedge clk);
          #2;
          assert_axi_reset(AXI_RESET_MIN);
        end
      join
      while (!axi_rst_n) @(posedge clk);
      access_after_reset($sformatf("AXI reset %0d cycles into a transfer", offset));
      read_reg(address, data);
    end
    $display("cycle %0d: AXI reset swept over %0d cycles of a write and a read, transfers of %0d and %0d cycles", cycle,
             sweep / 2, span[0], span[1]);
    wait_passes(1);
    $display("cycle %0d: samples untouched by the AXI resets, %0d compared", cycle, reference.samples_checked);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0] response;
    int sweep;
    int span [2];
    int sweep_end;

    watchdog_limit = 16000;
    bring_up(0);
    start_traffic();
    wait_passes(1);
    wait_cycles($urandom_range(20, 300));

    transfer_span(1, channel_address(0, WORD_RATE_WINDOW), 32'h800, span[0]);
    transfer_span(0, channel_address(0, WORD_RATE_WINDOW), 0, span[1]);
    sweep_end = ((span[0] > span[1]) ? span[0] : span[1]) + 2;
    if (sweep_end < 26) sweep_end = 26;
    for (sweep = 0; sweep < 2 * sweep_end; sweep++) begin
      bit write;
      int offset;
      logic [15:0] address;
      write = sweep % 2 == 1;
      offset = sweep / 2;
      address = channel_address(sweep % 4, WORD_RATE_WINDOW);
      at_edge_offset();
      fork
        begin
          axi_start(write ? 1 : 0, address, 32'h55, 4'hF, 0);
          axi_wait();
        end
        begin
          repeat (offset) @(posedge clk);
          #2;
          assert_core_reset(CORE_RESET_MIN);
          assert_axi_reset(AXI_RESET_MIN);
        end
      join
      if (!master.res_aborted && master.res_hi > core_assert && master.res_response != RESP_SLVERR)
        fail($sformatf("access cut by both resets answered %b", master.res_response));
      while (!axi_rst_n || !rst_n) @(posedge clk);
      access_after_reset($sformatf("both resets %0d cycles into a transfer", offset));
      expect_read(address, 0, "RATE_WINDOW after both resets");
    end
    $display("cycle %0d: both resets swept over %0d cycles of a write and a read, transfers of %0d and %0d cycles", cycle,
             sweep / 2, span[0], span[1]);
    start_traffic();
    wait_passes(3);
    $display("cycle %0d: traffic after the resets, %0d samples compared", cycle, reference.samples_checked);
  endtask

  // ---------------------------------------------------------------
  // DPLL
  // ---------------------------------------------------------------

  task automatic poll_dpll(input int count, input int spacing);
    logic [31:0] data;
    logic [47:0] tod;
    for (int k = 0; k < count; k++) begin
      read_reg(ADDR_DPLL_PHASE, data);
      if (trace_dpll) $display("cycle %0d: DPLL_PHASE %0d, model %0d (model cycle %0d)", cycle, $signed(data),
                               reference.dpll_phase(), reference.model_cycle);
      read_reg(ADDR_DPLL_ADJUST, data);
      if (trace_dpll) $display("cycle %0d: DPLL_ADJUST %0d, model %0d", cycle, $signed(data), reference.dpll_adjust());
      read_reg(ADDR_STATUS, data);
      read_tod(tod);
      if (trace_dpll) $display("cycle %0d: ToD %0d, model %0d (model cycle %0d)", cycle, tod, reference.tod_now(),
                               reference.model_cycle);
      wait_cycles(spacing);
    end
  endtask

  task automatic test_dpll();
    logic [31:0] data;
    logic [31:0] status;
    int pe;
    real shift;
    bit saw_lock;
    logic [47:0] tod_first;
    logic [47:0] tod_last;
    longint cycle_first;
    longint cycle_last;
    longint edges_at_shift;

    watchdog_limit = 9000;
    bring_up(1);
    load_tod(48'h0000_0000_0000);
    ref_on = 1;
    wait_cycles(200);
    poll_dpll(3, 30);
    wait_model();
    pe = reference.dpll_phase();
    $display("cycle %0d: phase error %0d/256 ns with the DPLL off, %0d hypotheses", cycle, pe,
             reference.tod_candidates());

    // move the reference by whole cycles so that its edges meet the grid
    shift = real'(pe) / 256.0;
    shift = period_ns * $floor(shift / (100.0 / 12.0) + 0.5);
    ref_shift_ns = ref_shift_ns - shift;
    edges_at_shift = ref_edges_sent;
    wait_cycles(300);
    poll_dpll(2, 40);

    // no lock while off, although the errors have stayed small
    read_reg(ADDR_STATUS, status);
    wait_model();
    $display("cycle %0d: STATUS %h with the DPLL off, phase error %0d/256 ns, %0d reference edges since the shift",
             cycle, status, reference.dpll_phase(), ref_edges_sent - edges_at_shift - 1);
    if (ref_edges_sent - edges_at_shift - 1 <= 16 || reference.dpll_phase() <= -512 || reference.dpll_phase() >= 512)
      fail("bench: the reference has not met the grid for 16 edges with the DPLL off");
    if (status[3]) fail("DPLL_LOCKED set with the DPLL off");

    // derived gains: proportional at its largest, a trace of integral
    write_reg(ADDR_DPLL_GAINS, {16'hFFFF, 16'h0001});
    write_reg(ADDR_DPLL_CONTROL, 1);
    wait_cycles(400);
    poll_dpll(3, 40);
    read_reg(ADDR_STATUS, status);
    wait_model();
    if (!status[3]) fail("DPLL not locked to an aligned reference");
    $display("cycle %0d: locked, adjustment %0d", cycle, reference.dpll_adjust());

    // clear the enable for two reference edges, which drops lock and adjustment
    write_reg(ADDR_DPLL_CONTROL, 0);
    wait_cycles(24);
    read_reg(ADDR_STATUS, status);
    read_reg(ADDR_DPLL_ADJUST, data);
    $display("cycle %0d: STATUS %h and DPLL_ADJUST %0d after the DPLL was disabled", cycle, status, $signed(data));
    if (status[3]) fail("DPLL_LOCKED set after the DPLL was disabled");
    if (data != 0) fail("DPLL_ADJUST not zero after the DPLL was disabled");
    write_reg(ADDR_DPLL_CONTROL, 1);

    // a phase step of one cycle, then fast gains that drive the adjustment
    // to its limit and the ToD rate with it
    ref_shift_ns = ref_shift_ns + period_ns;
    write_reg(ADDR_DPLL_GAINS, {16'h2000, 16'hFFFF});
    if (trace_dpll) begin
      for (int k = 0; k < 30; k++) begin
        read_reg(ADDR_DPLL_ADJUST, data);
        $display("cycle %0d: dense DPLL_ADJUST %0d", cycle, $signed(data));
        read_reg(ADDR_DPLL_PHASE, data);
        $display("cycle %0d: dense DPLL_PHASE %0d", cycle, $signed(data));
      end
    end
    wait_cycles(300);
    read_tod(tod_first);
    cycle_first = cycle;
    saw_lock = 0;
    for (int k = 0; k < 24; k++) begin
      poll_dpll(1, 150);
      read_reg(ADDR_STATUS, status);
      if (status[3]) saw_lock = 1;
    end
    read_tod(tod_last);
    cycle_last = cycle;
    wait_model();
    $display("cycle %0d: ToD advanced %0d ns in %0d cycles, adjustment %0d, phase %0d", cycle,
             tod_last - tod_first, cycle_last - cycle_first, reference.dpll_adjust(), reference.dpll_phase());
    if (!saw_lock) fail("DPLL never locked again after the phase step");
    $display("dpll: timing that fits every read:%s", reference.dpll_hypotheses());
  endtask

  // ---------------------------------------------------------------
  // AXI
  // ---------------------------------------------------------------

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [47:0] previous;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    logic [15:0] read_write [$];
    logic [31:0] read_write_bits [$];
    int unused_words [$];
    logic [47:0] far_behind [$];

    unused_words = '{'h04, 'h07, 'h38, 'hFF};
    far_behind = '{48'h0002_0000_0000, 48'h0080_0000_0000};
    watchdog_limit = 12000;
    bring_up(0);

    // identity
    read_reg(ADDR_ID, data);
    if (data[31:16] != 16'hBAE0 || data[15:8] != 8'h01 || data[7:4] != 0)
      fail($sformatf("ID reads %h", data));
    if (data[3:0] != 2 && data[3:0] != 3) fail($sformatf("ID gives interpolator order %0d", data[3:0]));
    if (data[3:0] != INTERP_ORDER) fail($sformatf("ID order %0d, package order %0d", data[3:0], INTERP_ORDER));
    $display("cycle %0d: ID %h, interpolator order %0d", cycle, data, data[3:0]);

    // reset values of every register
    for (logic [15:0] address = 0; address <= ADDR_CORR_LIMIT; address += 4) begin
      if (address != 16'h003C && address != ADDR_TOD_HI) read_reg(address, data);
    end
    for (int g = 0; g < NUM_BEAMS; g++) begin
      read_reg(beam_address(ADDR_DELAY_TARGET, g), data);
      read_reg(beam_address(ADDR_SYMBOL_PERIOD, g), data);
      read_reg(beam_address(ADDR_LOOP_ERROR, g), data);
    end
    for (int ch = 0; ch < 4; ch++) begin
      for (int word = 0; word < 'h38; word++) begin
        if (word < 4 || word >= 8) read_reg(channel_address(ch, word), data);
      end
    end
    $display("cycle %0d: reset values read", cycle);

    // unused bits read zero
    read_write = '{ADDR_PLAN_PERIOD, ADDR_EPOCH_LO, ADDR_EPOCH_HI, ADDR_LOOP_CONTROL, ADDR_LOOP_GAINS,
                   ADDR_CORR_LIMIT, ADDR_DPLL_GAINS, beam_address(ADDR_DELAY_TARGET, 3),
                   beam_address(ADDR_SYMBOL_PERIOD, 30), channel_address(1, WORD_RATE_WINDOW),
                   channel_address(2, WORD_BEAM_ENABLE), channel_address(3, WORD_NOMINAL_RATE + 6),
                   channel_address(0, WORD_CONTROL), ADDR_PLAN_LENGTH};
    read_write_bits = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_7FFF,
                        32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h000F_FFFF, 32'h0000_FFFF, 32'h0000_00FF,
                        32'h00FF_FFFF, 32'h0000_0001, 32'h0000_03FF};
    foreach (read_write[k]) begin
      write_reg(read_write[k], 32'hFFFF_FFFF);
      read_reg(read_write[k], data);
      if (data != read_write_bits[k] && !(read_write[k] == ADDR_PLAN_LENGTH && data == 512))
        fail($sformatf("%h reads %h after all ones were written, expected %h", read_write[k], data,
                       read_write_bits[k]));
      write_reg(read_write[k], 32'h0000_0000);
      read_reg(read_write[k], data);
      if (data != 0 && !(read_write[k] == ADDR_PLAN_LENGTH && data == 1))
        fail($sformatf("%h reads %h after zero was written", read_write[k], data));
    end
    write_reg(channel_address(0, WORD_CONTROL), 0);

    // each channel keeps its own beam enables
    for (int ch = 0; ch < 4; ch++) write_channel(ch, WORD_BEAM_ENABLE, 32'h5A ^ ch);
    for (int ch = 0; ch < 4; ch++)
      expect_read(channel_address(ch, WORD_BEAM_ENABLE), 32'h5A ^ ch, $sformatf("BEAM_ENABLE of channel %0d", ch));
    for (int ch = 0; ch < 4; ch++) write_channel(ch, WORD_BEAM_ENABLE, 32'hFF);

    // channel words that the map leaves unused read zero
    foreach (unused_words[k]) begin
      for (int ch = 0; ch < 4; ch++) begin
        read_full(channel_address(ch, unused_words[k]), data, response);
        if (data != 0) fail($sformatf("unused word %h of channel %0d reads %h", unused_words[k], ch, data));
      end
    end
    $display("cycle %0d: register bits, beam enables and unused channel words read back", cycle);

    // byte strobes other than 1111 write nothing
    write_reg(ADDR_EPOCH_LO, 32'h1234_5678);
    write_full(ADDR_EPOCH_LO, 32'hFFFF_FFFF, 4'b0111, response);
    if (response != RESP_SLVERR) fail("write with strobes 0111 not refused");
    write_full(ADDR_EPOCH_LO, 32'hFFFF_FFFF, 4'b1110, response);
    if (response != RESP_SLVERR) fail("write with strobes 1110 not refused");
    write_full(ADDR_EPOCH_LO, 32'hFFFF_FFFF, 4'b0000, response);
    if (response != RESP_SLVERR) fail("write with strobes 0000 not refused");
    write_full(channel_address(2, WORD_RATE_WINDOW), 32'h7777, 4'b0001, response);
    if (response != RESP_SLVERR) fail("partition write with strobes 0001 not refused");
    expect_read(ADDR_EPOCH_LO, 32'h1234_5678, "EPOCH_LO after refused writes");
    expect_read(channel_address(2, WORD_RATE_WINDOW), 0, "RATE_WINDOW after a refused write");

    // unmapped addresses
    unmapped = '{16'h003C, 16'h004C, 16'h0100, 16'h03FC, 16'h0580, 16'h0FFC, 16'h2000, 16'h4000, 16'h7FFC,
                 16'h9000, 16'hFFFC};
    foreach (unmapped[k]) begin
      write_full(unmapped[k], 32'hA5A5_A5A5, 4'hF, response);
      if (response != RESP_SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[k], response));
      read_full(unmapped[k], data, response);
      if (response != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped %h gave %h with %b", unmapped[k], data, response));
    end
    $display("cycle %0d: strobes and unmapped addresses refused", cycle);

    // read-only registers ignore writes
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_DPLL_PHASE, ADDR_DPLL_ADJUST, beam_address(ADDR_LOOP_ERROR, 7),
                  channel_address(1, WORD_CHANNEL_STATUS), channel_address(2, WORD_FIFO_LEVEL + 1),
                  channel_address(3, WORD_RATE_ACC + 4)};
    foreach (read_only[k]) begin
      write_full(read_only[k], 32'h5A5A_5A5A, 4'hF, response);
      if (response != RESP_OKAY) fail($sformatf("write to read-only %h answered %b", read_only[k], response));
      read_reg(read_only[k], data);
    end

    // a write and a read offered together: the write goes first
    write_and_read(ADDR_EPOCH_LO, 32'hCAFE_0001, ADDR_EPOCH_LO, read_data);
    if (read_data != 32'hCAFE_0001) fail($sformatf("read offered with a write gave %h", read_data));
    write_and_read(channel_address(3, WORD_RATE_WINDOW), 32'h0000_0ABC, channel_address(3, WORD_RATE_WINDOW), read_data);
    if (read_data != 32'h0ABC) fail($sformatf("partition read offered with a write gave %h", read_data));
    $display("cycle %0d: write taken first when offered with a read", cycle);

    // no second access while a response is owed
    master.bready = 0;
    fork
      begin
        write_reg(ADDR_EPOCH_LO, 32'h0BAD_F00D);
        read_reg(ADDR_ID, data);
      end
      begin
        while (!master.write_outstanding) @(posedge clk);
        repeat (40) @(posedge clk);
        master.bready = 1;
      end
    join
    wait_cycles(10);
    master.rready = 0;
    fork
      begin
        read_reg(ADDR_EPOCH_LO, data);
        write_reg(ADDR_EPOCH_LO, 32'h0000_0000);
      end
      begin
        while (!master.read_outstanding) @(posedge clk);
        repeat (40) @(posedge clk);
        if (!s_axi_rvalid || s_axi_rdata != 32'h0BAD_F00D) fail("read response not held while rready was low");
        master.rready = 1;
      end
    join
    if (data != 32'h0BAD_F00D) fail($sformatf("read held by rready gave %h", data));
    $display("cycle %0d: responses held while bready or rready was low", cycle);
    wait_cycles(10);

    // ToD halves stay consistent across a carry into the upper half
    load_tod(48'h0012_FFFF_F800);
    previous = 0;
    for (int k = 0; k < 32; k++) begin
      logic [47:0] tod;
      read_tod(tod);
      if (tod <= previous) fail($sformatf("ToD read %h after %h", tod, previous));
      if (tod[47:32] == 16'h0012 && tod[31:0] < 32'hFFFF_0000) fail($sformatf("ToD read %h mixes its halves", tod));
      if (tod[47:32] == 16'h0013 && tod[31:0] > 32'h0001_0000) fail($sformatf("ToD read %h mixes its halves", tod));
      previous = tod;
    end
    if (previous[47:32] != 16'h0013) fail("ToD never carried into its upper half");
    $display("cycle %0d: ToD read across its carry, last %h", cycle, previous);

    // a step change reloads cleanly
    write_reg(ADDR_TOD_STEP, 32'h0A00_0000);
    load_tod(48'h0000_0010_0000);
    wait_cycles(100);
    read_tod(previous);
    write_reg(ADDR_TOD_STEP, TOD_STEP_RESET);
    load_tod(48'h0000_0000_0000);
    read_tod(previous);

    // Entries whose starts lie far behind ToD, by about 2^33 ns and then by
    // about 2^39 ns, are issued at once as late, one every 64 cycles. No
    // channel is enabled, so only LATE_COUNT shows them.
    write_entry(0, 0, 4'hF, {3'd1, 3'd1, 3'd1, 3'd1});
    write_entry(1, 100, 4'hF, {3'd2, 3'd2, 3'd2, 3'd2});
    write_reg(ADDR_PLAN_LENGTH, 2);
    write_reg(ADDR_PLAN_PERIOD, 200);
    arm_swap();
    write_reg(ADDR_EPOCH_LO, 32'h1000_0000);
    write_reg(ADDR_EPOCH_HI, 0);
    foreach (far_behind[k]) begin
      logic [31:0] late_before;
      load_tod(48'h0000_1000_0000 + far_behind[k]);
      if (k == 0) write_reg(ADDR_PLAN_CONTROL, 1);
      read_reg(ADDR_LATE_COUNT, late_before);
      wait_cycles(300);
      read_reg(ADDR_LATE_COUNT, data);
      if (data - late_before < 3)
        fail($sformatf("%0d late entries in 300 cycles with ToD %h ns past the plan", data - late_before, far_behind[k]));
      $display("cycle %0d: %0d entries issued late with ToD %h ns past the plan", cycle, data - late_before,
               far_behind[k]);
    end
  endtask

  // ---------------------------------------------------------------
  // interpolator vectors of the reference model
  // ---------------------------------------------------------------

  function automatic void check_vectors();
    string path;
    string line;
    int file;
    int cases;
    int wrong;
    int x0;
    int x1;
    int x2;
    int x3;
    int mu;
    int y;
    int expected;
    logic signed [15:0] seen;
    path = $sformatf("tests/cases/farrow_order%0d.txt", INTERP_ORDER);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    cases = 0;
    wrong = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d", x0, x1, x2, x3, mu, y, expected) != 7) begin
        fail($sformatf("%s: unreadable line %s", path, line));
        break;
      end
      seen = interpolate(16'(x0), 16'(x1), 16'(x2), 16'(x3), 12'(mu), INTERP_ORDER);
      if (int'(seen) != expected) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("bench interpolator gives %0d for %s", seen, line));
      end
      cases++;
    end
    $fclose(file);
    if (cases < 1000) fail($sformatf("%s holds only %0d cases", path, cases));
    $display("bench: interpolator agrees with %0d of %0d model vectors", cases - wrong, cases);
  endfunction

  // ---------------------------------------------------------------
  // run
  // ---------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("bench: test %s, clock period %0.3f ns", test_name, period_ns);
    check_vectors();
    #1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "loop": test_loop();
      "plan": test_plan();
      "plan_near_zero": test_plan_near_zero();
      "fifo": test_fifo();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "dpll": test_dpll();
      "axi": test_axi();
      "counters": test_counters();
      "fifo_edge": test_fifo_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    wait_cycles(LAG_MARGIN);
    reference.finish();
    total = errors + master.errors + reference.errors;
    $display("bench: %0d cycles, %0d accesses (longest %0d cycles), %0d samples compared, %0d errors", cycle,
             master.accesses, master.worst_latency, reference.samples_checked, total);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
