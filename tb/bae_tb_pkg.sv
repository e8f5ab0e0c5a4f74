// Bangor-BAE bench definitions
package bae_tb_pkg;

  import bae_pkg::*;

  // global registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PLAN_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_PLAN_LENGTH = 16'h000C;
  localparam logic [15:0] ADDR_PLAN_PERIOD = 16'h0010;
  localparam logic [15:0] ADDR_EPOCH_LO = 16'h0014;
  localparam logic [15:0] ADDR_EPOCH_HI = 16'h0018;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_TOD_LO = 16'h0020;
  localparam logic [15:0] ADDR_TOD_HI = 16'h0024;
  localparam logic [15:0] ADDR_TOD_STEP = 16'h0028;
  localparam logic [15:0] ADDR_DPLL_CONTROL = 16'h002C;
  localparam logic [15:0] ADDR_DPLL_GAINS = 16'h0030;
  localparam logic [15:0] ADDR_DPLL_PHASE = 16'h0034;
  localparam logic [15:0] ADDR_DPLL_ADJUST = 16'h0038;
  localparam logic [15:0] ADDR_LOOP_CONTROL = 16'h0040;
  localparam logic [15:0] ADDR_LOOP_GAINS = 16'h0044;
  localparam logic [15:0] ADDR_CORR_LIMIT = 16'h0048;

  // per-beam and channel blocks
  localparam logic [15:0] ADDR_DELAY_TARGET = 16'h0400;
  localparam logic [15:0] ADDR_SYMBOL_PERIOD = 16'h0480;
  localparam logic [15:0] ADDR_LOOP_ERROR = 16'h0500;
  localparam logic [15:0] ADDR_CHANNEL = 16'h1000;
  localparam logic [15:0] ADDR_PLAN = 16'h8000;

  // channel words
  localparam int WORD_CONTROL = 'h00;
  localparam int WORD_RATE_WINDOW = 'h01;
  localparam int WORD_BEAM_ENABLE = 'h02;
  localparam int WORD_CHANNEL_STATUS = 'h03;
  localparam int WORD_NOMINAL_RATE = 'h08;
  localparam int WORD_FIFO_LEVEL = 'h10;
  localparam int WORD_UNDERRUN_COUNT = 'h18;
  localparam int WORD_STALL_COUNT = 'h20;
  localparam int WORD_DISCARD_COUNT = 'h28;
  localparam int WORD_RATE_ACC = 'h30;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] TOD_STEP_RESET = 32'h0855_5555;
  localparam logic [23:0] RATE_60M = 24'h80_0000;
  localparam logic [23:0] RATE_40M = 24'h55_5555;

  // address helpers
  function automatic logic [15:0] channel_address(input int channel, input int word);
    return ADDR_CHANNEL + 16'(channel * 'h400) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] beam_address(input logic [15:0] base, input int beam);
    return base + 16'(beam * 4);
  endfunction

  function automatic logic [15:0] plan_address(input int entry, input bit upper);
    return ADDR_PLAN + 16'(entry * 8) + (upper ? 16'd4 : 16'd0);
  endfunction

  // plan entry fields
  function automatic logic [31:0] plan_upper(input logic [3:0] valid, input logic [3:0][2:0] beam,
                                             input logic [15:0] spare);
    logic [31:0] word;
    word = {spare, 16'h0};
    for (int ch = 0; ch < 4; ch++) begin
      word[4 * ch +: 3] = beam[ch];
      word[4 * ch + 3] = valid[ch];
    end
    return word;
  endfunction

  function automatic longint saturate(input longint value, input longint low, input longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Farrow interpolation of one component
  function automatic logic signed [15:0] interpolate(input logic signed [15:0] s0, input logic signed [15:0] s1,
                                                     input logic signed [15:0] s2, input logic signed [15:0] s3,
                                                     input logic [11:0] mu, input int order);
    longint x0;
    longint x1;
    longint x2;
    longint x3;
    longint m;
    longint k1;
    longint k2;
    longint k3;
    longint g0;
    longint g1;
    longint g2;
    longint y;
    x0 = longint'(s0);
    x1 = longint'(s1);
    x2 = longint'(s2);
    x3 = longint'(s3);
    m = longint'({52'd0, mu});
    if (order == 3) begin
      k3 = (x3 - x0) + 3 * (x1 - x2);
      k2 = 3 * (x0 + x2) - 6 * x1;
      k1 = 6 * x2 - 2 * x0 - 3 * x1 - x3;
      g2 = k2 + ((k3 * m) >>> 12);
      g1 = k1 + ((g2 * m) >>> 12);
      g0 = (g1 * m) >>> 12;
      y = 4 * x1 + ((g0 * 10923) >>> 14);
    end else begin
      k2 = x0 - x1 - x2 + x3;
      k1 = 3 * x2 - x0 - x1 - x3;
      g1 = k1 + ((k2 * m) >>> 12);
      g0 = (g1 * m) >>> 12;
      y = 4 * x1 + 2 * g0;
    end
    return 16'(saturate((y + 2) >>> 2, -32768, 32767));
  endfunction

  // Farrow interpolation of a symbol history, oldest in element 0
  function automatic logic [31:0] interpolate_symbol(input logic [3:0][31:0] history, input logic [11:0] mu,
                                                     input int order);
    logic signed [15:0] i_out;
    logic signed [15:0] q_out;
    i_out = interpolate(history[0][31:16], history[1][31:16], history[2][31:16], history[3][31:16], mu, order);
    q_out = interpolate(history[0][15:0], history[1][15:0], history[2][15:0], history[3][15:0], mu, order);
    return {i_out, q_out};
  endfunction

  // sign of a 40-bit loop quantity
  function automatic longint signed36(input longint value);
    logic [35:0] bits;
    bits = value[35:0];
    return longint'(signed'(bits));
  endfunction

  // wrapped boundary error of a stamp in 1/16 ns, in 1/256 ns
  function automatic longint loop_error(input logic [31:0] stamp_time, input logic [7:0] residue,
                                        input logic [19:0] period, input logic [23:0] target,
                                        input logic [47:0] start);
    longint ts;
    longint boundary;
    longint reference;
    longint d;
    longint h;
    longint e;
    if (period == 0) return 0;
    ts = longint'({44'd0, period});
    boundary = (longint'({32'd0, stamp_time}) << 4) - ((longint'({56'd0, residue}) * ts) >> 8);
    reference = (longint'({32'd0, start[31:0]}) << 8) + (longint'({40'd0, target}) % ts);
    d = signed36(boundary - reference);
    h = ts >> 1;
    for (int k = -2; k <= 2; k++) begin
      e = d + longint'(k) * ts;
      if (e >= -h && e < ts - h) return e;
    end
    return (d < 0) ? -h : ts - h - 1;
  endfunction

  // rate correction of the beam loop
  function automatic longint loop_correction(input longint error, input longint error_prev,
                                             input logic [15:0] kp, input logic [15:0] ki,
                                             input logic [14:0] limit);
    longint u;
    longint l;
    u = longint'({48'd0, kp}) * (error - error_prev) + longint'({48'd0, ki}) * error;
    l = longint'({49'd0, limit});
    return saturate(u >>> 16, -l, l);
  endfunction

endpackage
