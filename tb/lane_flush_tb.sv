// Beam enable cleared at a dwell start
module lane_flush_tb;

  import bae_pkg::*;

  // 0.664, just below the 2/3 of the availability rule
  localparam logic [23:0] RATE = 24'hAA0000;
  localparam int OLD_BEAM = 0;
  localparam int NEW_BEAM = 1;
  localparam int OLD_SYMBOLS = 100;
  localparam int BURST = 4;
  localparam int OLD_COMMAND = 40;
  localparam int NEW_COMMAND = 140;
  localparam int ROUND_CYCLES = NEW_COMMAND + DWELL_LEAD + 100;
  localparam int RESET_CYCLES = 6;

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

  // partition ports
  logic        rst_n = 0;
  logic        sym_valid = 0;
  logic [31:0] sym_data = 0;
  logic [2:0]  sym_beam = 0;
  logic        sym_credit;
  logic        smp_valid;
  logic [36:0] smp_data;
  logic        smp_dwell;
  logic [47:0] tod_time = 0;
  logic        dwell_valid = 0;
  logic [2:0]  dwell_beam = 0;
  logic        stamp_valid;
  logic [2:0]  stamp_beam;
  logic [31:0] stamp_time;
  logic [7:0]  stamp_phase;
  logic        reg_valid = 0;
  logic        reg_write = 0;
  logic [9:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  bae_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .channel_id  (2'd0),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_beam    (sym_beam),
    .sym_credit  (sym_credit),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_dwell   (smp_dwell),
    .tod_time    (tod_time),
    .dwell_valid (dwell_valid),
    .dwell_beam  (dwell_beam),
    .stamp_valid (stamp_valid),
    .stamp_beam  (stamp_beam),
    .stamp_time  (stamp_time),
    .stamp_phase (stamp_phase),
    .corr_valid  (1'b0),
    .corr_beam   (3'd0),
    .corr_rate   (16'd0),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // command offset and how early the new beam's burst starts
  typedef struct {
    int shift;
    int lead;
  } round_t;

  round_t rounds [$];
  round_t round;
  bit early_flush;
  longint release_cycle = -1;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // cycle after the release of the pass's reset
  function automatic int local_cycle();
    return release_cycle < 0 ? -1 : int'(cycle - release_cycle);
  endfunction

  function automatic int new_start();
    return NEW_COMMAND + round.shift + DWELL_LEAD;
  endfunction

  // register requests of a pass, one per cycle at most
  function automatic bit request_at(input int k, output bit write, output logic [7:0] word, output logic [31:0] data);
    int start;
    start = new_start();
    write = 1;
    data = 0;
    word = 0;
    if (k == 2) begin
      word = 8'h08 + 8'(OLD_BEAM);
      data = 32'(RATE);
    end else if (k == 4) begin
      word = 8'h08 + 8'(NEW_BEAM);
      data = 32'(RATE);
    end else if (k == 6) begin
      word = 8'h00;
      data = 32'd1;
    end else if (k == start + (early_flush ? -2 : 2)) begin
      word = 8'h02;
      data = 32'(8'hFF & ~(8'd1 << OLD_BEAM));
    end else if (k == start + 60) begin
      write = 0;
      word = 8'h18 + 8'(NEW_BEAM);
    end else if (k == start + 62) begin
      write = 0;
      word = 8'h10 + 8'(NEW_BEAM);
    end else if (k == start + 64) begin
      write = 0;
      word = 8'h03;
    end else begin
      return 0;
    end
    return 1;
  endfunction

  // earliest cycle of each symbol of a pass
  int feed_cycle [$];
  int feed_beam [$];

  function automatic void plan_symbols();
    int start;
    start = new_start();
    feed_cycle.delete();
    feed_beam.delete();
    for (int n = 0; n < OLD_SYMBOLS; n++) begin
      feed_cycle.push_back(10 + n);
      feed_beam.push_back(OLD_BEAM);
    end
    for (int n = 0; n < BURST; n++) begin
      feed_cycle.push_back(start - round.lead + n);
      feed_beam.push_back(NEW_BEAM);
    end
    for (int n = 0; n < 40; n++) begin
      feed_cycle.push_back(start - round.lead + BURST + 2 * n);
      feed_beam.push_back(NEW_BEAM);
    end
  endfunction

  function automatic logic [31:0] symbol_value(input int beam, input int index);
    return {16'(index * 2311 + beam * 977 + 101), 16'(16'h8000 - index * 1733 - beam * 389)};
  endfunction

  // drive requests, commands, symbols and ToD on the edge
  int credits = LANDING_DEPTH;
  int sent = 0;

  always @(posedge clk) begin
    int k;
    bit write;
    logic [7:0] word;
    logic [31:0] data;
    k = local_cycle() + 1;
    if (sym_credit) credits++;
    reg_valid <= 0;
    reg_write <= 0;
    dwell_valid <= 0;
    sym_valid <= 0;
    if (release_cycle >= 0) begin
      tod_time <= 48'(k) * 48'd133;
      if (request_at(k, write, word, data)) begin
        reg_valid <= 1;
        reg_write <= write;
        reg_addr <= {2'd0, word};
        reg_wdata <= data;
      end
      if (k == OLD_COMMAND || k == NEW_COMMAND + round.shift) begin
        dwell_valid <= 1;
        dwell_beam <= 3'(k == OLD_COMMAND ? OLD_BEAM : NEW_BEAM);
      end
      if (sent < feed_cycle.size() && feed_cycle[sent] <= k && credits > 0) begin
        sym_valid <= 1;
        sym_beam <= 3'(feed_beam[sent]);
        sym_data <= symbol_value(feed_beam[sent], sent);
        credits--;
        sent++;
      end
    end
  end

  // what the ports show in each cycle of a pass
  typedef struct packed {
    logic        smp_valid;
    logic [36:0] smp_data;
    logic        smp_dwell;
    logic        stamp_valid;
    logic [2:0]  stamp_beam;
    logic [31:0] stamp_time;
    logic [7:0]  stamp_phase;
    logic        sym_credit;
  } seen_t;

  seen_t seen [$];
  logic [2:0][31:0] answers;
  int first_new_sample;

  always @(negedge clk) begin
    int k;
    k = local_cycle();
    if (k >= 0 && k < ROUND_CYCLES) begin
      seen.push_back({smp_valid, smp_data, smp_dwell, stamp_valid, stamp_beam, stamp_time, stamp_phase, sym_credit});
      if (smp_valid && smp_data[34:32] == 3'(NEW_BEAM) && first_new_sample < 0) first_new_sample = k;
      for (int n = 0; n < 3; n++) if (reg_ready && k == new_start() + 62 + 2 * n) answers[n] = reg_rdata;
    end
  end

  // one pass from a core reset
  task automatic run_pass(input bit early);
    early_flush = early;
    release_cycle = -1;
    rst_n = 0;
    credits = LANDING_DEPTH;
    sent = 0;
    seen.delete();
    first_new_sample = -1;
    answers = 'x;
    plan_symbols();
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1;
    release_cycle = cycle;
    while (local_cycle() < ROUND_CYCLES) @(posedge clk);
    @(negedge clk);

    // the new beam's samples start at the ports 14 cycles after its start
    if (first_new_sample != new_start() + SAMPLE_LATENCY)
      fail($sformatf("first sample of beam %0d at cycle %0d after the release, expected %0d", NEW_BEAM,
                     first_new_sample, new_start() + SAMPLE_LATENCY));
  endtask

  // The specification leaves a symbol's availability open from n + 1 to
  // n + 10, so each round compares two passes of the same traffic, with the
  // old beam's enable cleared in the start cycle and 4 cycles later.
  task automatic run_round(input int index);
    seen_t at_start [$];
    logic [2:0][31:0] answers_at_start;
    int samples;
    int differ;
    string outcome;
    run_pass(1);
    at_start = seen;
    answers_at_start = answers;
    run_pass(0);
    samples = 0;
    differ = -1;
    foreach (seen[k]) begin
      if (seen[k].smp_valid) samples++;
      if (differ < 0 && seen[k] !== at_start[k]) differ = k;
    end
    if (at_start.size() != seen.size()) fail($sformatf("round %0d: passes of %0d and %0d cycles", index,
                                                        at_start.size(), seen.size()));
    if (differ >= 0)
      fail($sformatf("round %0d: clearing beam %0d in the start cycle changes the samples from cycle %0d on (start %0d), smp_data %h against %h",
                     index, OLD_BEAM, differ, new_start(), at_start[differ].smp_data, seen[differ].smp_data));
    if (answers_at_start !== answers)
      fail($sformatf("round %0d: clearing beam %0d in the start cycle changes the reads of beam %0d, UNDERRUN_COUNT %0d against %0d, FIFO_LEVEL %0d against %0d",
                     index, OLD_BEAM, NEW_BEAM, answers_at_start[0], answers[0], answers_at_start[1], answers[1]));
    if (answers[2] !== 32'(4'b1000 | NEW_BEAM))
      fail($sformatf("round %0d: CHANNEL_STATUS %h in the dwell of beam %0d", index, answers[2], NEW_BEAM));
    outcome = differ < 0 && answers_at_start === answers ? "same" : "different";
    $display("lane_flush: round %0d, command +%0d, %0d symbols from %0d cycles before the start: %0d samples, %0d underruns, %s",
             index, round.shift, BURST, round.lead, samples, answers[0], outcome);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > 20000) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // With bursts from 10 or 12 cycles before the start, the RTL misses a
  // symbol consumed 7 to 9 cycles after its write in four of the six rounds.
  // That lies in the open window, and both passes miss it alike.
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lane_flush";
    $display("lane_flush: test %s, clock period %0.3f ns", test_name, period_ns);
    if (test_name != "lane_flush") fail($sformatf("unknown test %s", test_name));
    for (int shift = 0; shift < 3; shift++) begin
      for (int lead = 2; lead <= 12; lead += 2) begin
        round.shift = shift;
        round.lead = lead;
        rounds.push_back(round);
      end
    end
    foreach (rounds[n]) begin
      round = rounds[n];
      run_round(n);
    end
    $display("lane_flush: %0d rounds, %0d cycles, %0d errors", rounds.size(), cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
