// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 64;
  // A single one at this cycle among zeros walks through each chain
  localparam int WALKING_ONE = 16;
  localparam int RANDOM_START = 48;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int   length [CHAINS];
  bit   invert [CHAINS];
  int   cycles;
  int   seed;
  bit   stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  // Tester: shift held, resets inactive, functional inputs low
  bangor_bae dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .fr0_valid     (1'b0),
    .fr0_data      (32'd0),
    .fr0_beam      (3'd0),
    .fr1_valid     (1'b0),
    .fr1_data      (32'd0),
    .fr1_beam      (3'd0),
    .fr2_valid     (1'b0),
    .fr2_data      (32'd0),
    .fr2_beam      (3'd0),
    .fr3_valid     (1'b0),
    .fr3_data      (32'd0),
    .fr3_beam      (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_rready  (1'b0),
    .tod_ref       (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Patterns: a walking one, then a pseudo-random sequence of each chain's own
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (seed * CHAINS + chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        if (cycle < RANDOM_START) begin
          stimulus[chain][cycle] = (cycle == WALKING_ONE);
        end else begin
          stimulus[chain][cycle] = state[0];
        end
      end
    end
  endtask

  // Mismatches if the chain delivered its input after delay cycles
  task automatic compare(input int chain, input int delay, output int count, output int first);
    count = 0;
    first = -1;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ invert[chain])) begin
        if (first < 0) first = cycle;
        count++;
      end
    end
  endtask

  function automatic bit delivers(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ invert[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    bit passed;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: +cycles missing or above %0d", MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift_tb: +length%0d missing", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      invert[chain] = value[0];
    end
    make_patterns();

    // Shift: drive after the falling edge, sample just ahead of the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      #15;
      for (int chain = 0; chain < CHAINS; chain++) response[chain][cycle] = scan_out[chain];
      #5 clk = 1'b1;
      #20 clk = 1'b0;
      if (cycle % 250 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    // Judge each chain at its traced length, and find the delay it really has
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      int first;
      int delay;
      compare(chain, length[chain], count, first);
      delay = -1;
      for (int candidate = 0; candidate + MIN_COMPARED <= cycles && delay < 0; candidate++) begin
        if (delivers(chain, candidate)) delay = candidate;
      end
      $display("scan_shift_tb: chain %0d length %0d compared %0d mismatches %0d first %0d delay %0d",
               chain, length[chain], cycles - length[chain], count, first, delay);
      if (count != 0 || delay != length[chain]) passed = 1'b0;
    end
    if (passed) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
