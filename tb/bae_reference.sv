// Bangor-BAE reference model and output checker
module bae_reference
  import bae_pkg::*;
  import bae_tb_pkg::*;
(
  input logic             clk,
  input longint           cycle,
  input logic [3:0]       pin_valid,
  input logic [3:0][36:0] pin_data,
  input logic [3:0]       pin_dwell,
  input logic [3:0]       framer_ready
);

  // The model runs LAG cycles behind the pins, so that every AXI access has
  // been answered before the model reaches the cycles in which it may act.
  localparam int LAG = 48;
  localparam int RING = 1024;
  localparam int PIN_LATENCY = SAMPLE_LATENCY + OUTPUT_LATENCY;
  localparam int ISSUE_AHEAD = DWELL_LEAD - 2;
  localparam int APPLY_DELAY = LOOP_LATENCY + 1;
  localparam int LINK_DELAY = 2;
  localparam int SURE_DELAY = 11;
  localparam int READ_SLACK = 4;
  localparam int MAX_CHECKS = 4;
  localparam int RESET_EDGES = 3;
  localparam longint GRID_SPAN = 64'd100 << 24;
  localparam logic [31:0] ID_VALUE = {16'hBAE0, 8'h01, 4'h0, 4'(INTERP_ORDER)};

  typedef struct packed {
    logic [23:0] phase;
    logic signed [17:0] acc;
    logic [23:0] nominal;
    logic [23:0] next_nominal;
    longint switch_cycle;
    logic [3:0][31:0] history;
    int consumed;
    int underruns;
    logic guard;
    logic [47:0] start;
    int error_prev;
    int loop_error;
    logic corr_pending;
    longint corr_cycle;
    int corr_value;
    int stamps;
    longint marked_at;
  } beam_state_t;

  typedef struct packed {
    int id;
    logic [1:0] detect_latency;
    logic [3:0] adjust_latency;
    longint load_cycle;
    logic [47:0] load_value;
    logic [71:0] tod;
    logic [3:0][47:0] tod_past;
    longint grid;
    int adjust;
    int adjust_change;
    longint adjust_cycle;
    int phase_error;
    int phase_prev;
    int lock_count;
    logic enable;
    logic enable_next;
    longint enable_cycle;
    logic [15:0] kp;
    logic [15:0] ki;
    logic [31:0] gains_next;
    longint gains_cycle;
  } tod_state_t;

  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [1:0] response;
    longint lo;
    longint hi;
    logic aborted;
    logic in_reset;
    logic opened;
  } access_t;

  typedef struct packed {
    logic valid;
    longint lo;
    longint hi;
    logic [2:0] beam;
    logic [47:0] start;
    logic observe;
  } start_t;

  typedef struct packed {
    logic active;
    logic [15:0] address;
    logic [31:0] value;
    longint first;
    longint last;
    logic seen;
    logic range;
    longint low;
    longint high;
  } check_t;

  int errors = 0;
  bit enabled = 0;
  bit use_dpll = 0;

  // deliberate model faults, to show that the checks can fail
  string break_name = "";
  int trace_beam = -1;
  bit trace_dpll = $test$plusargs("trace_dpll");
  bit trace_plan = $test$plusargs("trace_plan");

  // pins and framer history
  logic [3:0] ring_valid [RING];
  logic [3:0][36:0] ring_data [RING];
  logic [3:0] ring_dwell [RING];

  // symbols of each beam in arrival order
  logic [31:0] symbol_data [NUM_BEAMS][$];
  longint symbol_cycle [NUM_BEAMS][$];
  longint symbol_accept [NUM_BEAMS][$];
  logic [4:0] landing_beam [4][$];
  logic [31:0] landing_data [4][$];
  longint landing_accept [4][$];
  longint stall_cycles [NUM_BEAMS];
  longint accept_cycle [$];
  logic [4:0] accept_beam [$];
  logic [31:0] accept_data [$];
  longint discards [NUM_BEAMS];
  int in_flight [NUM_BEAMS];

  // beam states, one entry per timing hypothesis
  beam_state_t beams [NUM_BEAMS][$];
  tod_state_t tods [$];
  int next_tod_id = 0;

  // channel configuration and state
  logic channel_enable [4];
  logic [15:0] rate_window [4];
  logic [7:0] beam_enable [4];
  logic [23:0] nominal_reg [NUM_BEAMS];
  logic has_dwell [4];
  logic [2:0] active_beam [4];
  start_t pending_start [4];
  longint zero_from [$];
  longint zero_to [$];
  longint loose_from [4];
  longint loose_to [4];
  int channel_stamps [4];

  // loop configuration
  logic loop_enable;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic [14:0] corr_limit;
  logic [23:0] delay_target [NUM_BEAMS];
  logic [19:0] symbol_period [NUM_BEAMS];
  longint loop_busy_from;
  longint loop_busy_to;
  longint target_busy_from [NUM_BEAMS];
  longint target_busy_to [NUM_BEAMS];

  // ToD and DPLL configuration
  logic [31:0] tod_step;
  logic [31:0] tod_hi_write;
  logic [15:0] tod_hi_read;
  logic tod_dirty;
  logic [31:0] dpll_gains;
  logic dpll_enable;
  longint dpll_enable_cycle;
  longint dpll_disable_cycle;
  longint ref_edges [$];

  // time plan
  logic [63:0] bank [2][512];
  logic [9:0] bank_length_raw [2];
  logic [31:0] bank_period [2];
  int active_bank;
  logic swap_pending;
  logic running;
  logic [47:0] epoch;
  int next_entry;
  longint last_issue_lo;
  longint last_issue_hi;
  longint run_lo;
  longint run_hi;
  logic issue_planned;
  longint issue_lo;
  longint issue_hi;
  logic [47:0] issue_start;
  longint issue_tod_ts [int];
  longint observe_tod_ts [int];
  logic issue_late;
  int late_count;
  longint arm_lo;
  longint arm_hi;

  // register file odds and ends
  logic [31:0] alternate [logic [15:0]];
  longint counter_busy_from [NUM_BEAMS];
  longint counter_busy_to [NUM_BEAMS];
  longint beam_enable_busy_from [4];
  longint beam_enable_busy_to [4];
  logic [7:0] beam_enable_changing [4];
  longint stall_busy_from [NUM_BEAMS];
  longint stall_slack [NUM_BEAMS];
  longint stall_run_start [NUM_BEAMS];
  longint stall_last [NUM_BEAMS];
  longint stall_busy_to [NUM_BEAMS];
  longint enable_busy_from [4];
  longint enable_busy_to [4];

  // resets
  longint reset_assert [$];
  longint reset_release [$];
  longint core_reset_from;
  longint core_reset_to;

  // queued accesses and running read checks
  access_t accesses [$];
  check_t checks [MAX_CHECKS];
  bit check_tod_hit [MAX_CHECKS][int];

  // statistics and logs for the tests
  longint model_cycle = -1;
  longint samples_checked = 0;
  longint markers_checked = 0;
  longint stamps_seen = 0;
  longint corrections_applied = 0;
  longint most_stamps_in_cycle = 0;
  longint four_stamp_cycles = 0;
  longint adjacent_strobes = 0;
  longint clamped_corrections = 0;
  longint late_dwells = 0;
  longint flips = 0;
  longint last_flip = -100;
  longint passes = 0;
  longint observed_starts = 0;
  longint dwell_starts [4];
  longint last_start_cycle [4];
  longint last_marker_cycle [4];
  int error_log [NUM_BEAMS][$];
  longint stamp_log [NUM_BEAMS][$];
  longint start_log [NUM_BEAMS][$];
  int acc_log [NUM_BEAMS][$];
  longint last_strobe [NUM_BEAMS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d model %0d: %s", cycle, model_cycle, message);
  endfunction

  function automatic void bench_problem(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d model %0d: bench timing: %s", cycle, model_cycle, message);
  endfunction

  function automatic tod_state_t fresh_tod();
    tod_state_t t;
    t = '0;
    t.adjust_cycle = -1;
    t.enable_cycle = -1;
    t.gains_cycle = -1;
    t.load_cycle = -1;
    t.detect_latency = 2;
    t.adjust_latency = 1;
    return t;
  endfunction

  // state after a core reset
  function automatic void clear_state();
    beam_state_t fresh;
    fresh = '0;
    fresh.switch_cycle = -1;
    fresh.marked_at = -1;
    for (int g = 0; g < NUM_BEAMS; g++) begin
      beams[g].delete();
      beams[g].push_back(fresh);
      symbol_data[g].delete();
      symbol_cycle[g].delete();
      symbol_accept[g].delete();
      stall_cycles[g] = 0;
      stall_busy_from[g] = -1;
      stall_slack[g] = 0;
      stall_run_start[g] = -10;
      stall_last[g] = -10;
      stall_busy_to[g] = -2;
      discards[g] = 0;
      nominal_reg[g] = 0;
      delay_target[g] = 0;
      symbol_period[g] = 0;
      target_busy_from[g] = -1;
      target_busy_to[g] = -2;
      counter_busy_from[g] = -1;
      counter_busy_to[g] = -2;
      last_strobe[g] = -10;
    end
    for (int ch = 0; ch < 4; ch++) begin
      channel_enable[ch] = 0;
      rate_window[ch] = 0;
      beam_enable[ch] = 8'hFF;
      has_dwell[ch] = 0;
      active_beam[ch] = 0;
      pending_start[ch] = '0;
      beam_enable_busy_from[ch] = -1;
      beam_enable_busy_to[ch] = -2;
      beam_enable_changing[ch] = 0;
      landing_beam[ch].delete();
      landing_data[ch].delete();
      landing_accept[ch].delete();
      enable_busy_from[ch] = -1;
      enable_busy_to[ch] = -2;
    end
    loop_enable = 0;
    loop_kp = 0;
    loop_ki = 0;
    corr_limit = 15'h7FFF;
    loop_busy_from = -1;
    loop_busy_to = -2;
    tod_step = TOD_STEP_RESET;
    tod_hi_write = 0;
    tod_hi_read = 0;
    tod_dirty = 0;
    dpll_gains = 0;
    dpll_enable = 0;
    dpll_enable_cycle = -1;
    dpll_disable_cycle = -1;
    bank_length_raw[0] = 1;
    bank_length_raw[1] = 1;
    bank_period[0] = 0;
    bank_period[1] = 0;
    active_bank = 0;
    swap_pending = 0;
    running = 0;
    epoch = 0;
    next_entry = 0;
    last_issue_lo = -1000;
    last_issue_hi = -1000;
    run_lo = -1;
    run_hi = -1;
    issue_planned = 0;
    issue_tod_ts.delete();
    late_count = 0;
    arm_lo = -1;
    arm_hi = -1;
    alternate.delete();
  endfunction

  initial begin
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = 0;
      ring_data[i] = 0;
      ring_dwell[i] = 0;
    end
    for (int ch = 0; ch < 4; ch++) begin
      loose_from[ch] = -1;
      loose_to[ch] = -2;
      dwell_starts[ch] = 0;
      last_start_cycle[ch] = -1;
      last_marker_cycle[ch] = -1;
      channel_stamps[ch] = 0;
    end
    for (int g = 0; g < NUM_BEAMS; g++) in_flight[g] = 0;
    for (int slot = 0; slot < MAX_CHECKS; slot++) checks[slot] = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 512; k++) bank[b][k] = 0;
    end
    core_reset_from = -1;
    core_reset_to = -2;
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    if (!$value$plusargs("trace_beam=%d", trace_beam)) trace_beam = -1;
    clear_state();
    tods.delete();
    tods.push_back(fresh_tod());
  end

  // ---------------------------------------------------------------
  // bench calls
  // ---------------------------------------------------------------

  function automatic void start(input bit dpll);
    enabled = 1;
    use_dpll = dpll;
    model_cycle = -1;
  endfunction

  function automatic void push_symbol(input int channel, input logic [2:0] beam, input logic [31:0] data,
                                      input longint accepted);
    accept_cycle.push_back(accepted);
    accept_beam.push_back(5'(8 * channel) + 5'(beam));
    accept_data.push_back(data);
    in_flight[8 * channel + int'(beam)]++;
  endfunction

  function automatic void push_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                      input logic [3:0] strobes, input logic [1:0] response,
                                      input longint lo, input longint hi, input bit aborted, input bit in_reset);
    access_t a;
    a = '0;
    a.write = write;
    a.address = address;
    a.data = data;
    a.strobes = strobes;
    a.response = response;
    a.lo = lo;
    a.hi = aborted ? lo + 24 : hi;
    a.aborted = aborted;
    a.in_reset = in_reset;

    // The slave may commit a write when it raises its ready outputs, an edge
    // before the handshake, so a write cut by the AXI reset before its
    // handshake may still have landed.
    if (aborted && lo < 0) begin
      if (!write) return;
      a.lo = cycle - LAG + 8;
      a.hi = a.lo + 24;
    end
    if (a.lo - READ_SLACK <= model_cycle)
      bench_problem($sformatf("access to %h reported too late for the model", address));
    accesses.push_back(a);
  endfunction

  // The pins read zero from the assertion until the first sample cycle after
  // the reset, since every pipeline stage holds its reset value.
  function automatic void core_reset(input longint asserted, input longint released);
    reset_assert.push_back(asserted);
    reset_release.push_back(released);
    zero_from.push_back(asserted);
    zero_to.push_back((released + 2 > asserted + PIN_LATENCY) ? released + 2 : asserted + PIN_LATENCY);
  endfunction

  function automatic void tod_ref_rise(input longint edge_cycle);
    ref_edges.push_back(edge_cycle);
  endfunction

  // ---------------------------------------------------------------
  // queries for the tests
  // ---------------------------------------------------------------

  function automatic int candidates(input int g);
    return beams[g].size();
  endfunction

  function automatic logic [23:0] beam_phase(input int g);
    return beams[g][0].phase;
  endfunction

  function automatic int beam_acc(input int g);
    return int'(beams[g][0].acc);
  endfunction

  function automatic int beam_error(input int g);
    return beams[g][0].loop_error;
  endfunction

  function automatic int beam_stamps(input int g);
    return beams[g][0].stamps;
  endfunction

  function automatic int beam_underruns(input int g);
    return beams[g][0].underruns;
  endfunction

  function automatic longint beam_stalls(input int g);
    return stall_cycles[g];
  endfunction

  function automatic longint beam_discards(input int g);
    return discards[g];
  endfunction

  function automatic int beam_level(input int g);
    int consumed;
    consumed = beams[g][0].consumed;
    foreach (beams[g][k]) if (beams[g][k].consumed < consumed) consumed = beams[g][k].consumed;
    return symbol_data[g].size() - consumed;
  endfunction

  function automatic bit tod_resolved();
    foreach (tods[k]) if (tods[k].tod[71:24] != tods[0].tod[71:24] || tods[k].load_cycle != tods[0].load_cycle)
      return 0;
    return 1;
  endfunction

  function automatic int tod_candidates();
    return tods.size();
  endfunction

  function automatic longint tod_now();
    return longint'(tods[0].tod[71:24]);
  endfunction

  function automatic int dpll_adjust();
    return tods[0].adjust;
  endfunction

  function automatic int dpll_phase();
    return tods[0].phase_error;
  endfunction

  function automatic string dpll_hypotheses();
    string text;
    text = "";
    foreach (tods[k]) text = {text, $sformatf(" detection +%0d adjustment +%0d;", tods[k].detect_latency,
                                              tods[k].adjust_latency)};
    return text;
  endfunction

  function automatic bit dpll_locked();
    return tods[0].lock_count >= 16;
  endfunction

  function automatic bit plan_running();
    return running;
  endfunction

  function automatic bit plan_pending();
    return swap_pending;
  endfunction

  function automatic int plan_bank();
    return active_bank;
  endfunction

  function automatic logic [47:0] plan_epoch();
    return epoch;
  endfunction

  function automatic int plan_late();
    return late_count;
  endfunction

  // ---------------------------------------------------------------
  // time of day
  // ---------------------------------------------------------------

  function automatic void tod_step_all(input longint m);
    for (int k = 0; k < tods.size(); k++) begin
      tod_state_t t;
      t = tods[k];

      // switches due in this cycle
      if (t.load_cycle == m) begin
        t.tod = {t.load_value, 24'd0};
        t.grid = 0;
      end
      if (t.enable_cycle == m) begin
        t.enable = t.enable_next;
        t.enable_cycle = -1;
      end
      if (t.gains_cycle == m) begin
        t.kp = t.gains_next[31:16];
        t.ki = t.gains_next[15:0];
        t.gains_cycle = -1;
      end
      // Apply an update only if the DPLL is enabled when it lands, also for a
      // detection made before the enable. The specification leaves that open.
      if (t.adjust_cycle == m) begin
        if (t.enable) t.adjust = int'(saturate(longint'(t.adjust) - longint'(t.adjust_change), -65536, 65535));
        t.adjust_cycle = -1;
      end
      if (!t.enable) begin
        t.adjust = 0;
        t.lock_count = 0;
      end

      // phase detector on this cycle's grid value
      foreach (ref_edges[e]) begin
        if (ref_edges[e] + longint'(t.detect_latency) == m) begin
          longint raw;
          longint pe;
          longint u;
          raw = t.grid >> 16;
          pe = (t.grid >= (GRID_SPAN >> 1)) ? raw - 25600 : raw;
          u = longint'({48'd0, t.kp}) * (pe - longint'(t.phase_prev)) + longint'({48'd0, t.ki}) * pe;
          t.adjust_change = int'(u >>> 16);
          t.adjust_cycle = m + longint'(t.adjust_latency);
          if (t.adjust_latency == 0) begin
            if (t.enable) t.adjust = int'(saturate(longint'(t.adjust) - longint'(t.adjust_change), -65536, 65535));
            t.adjust_cycle = -1;
          end
          if (trace_dpll && k == 0)
            $display("trace dpll: detection in cycle %0d, grid %0d, pe %0d, u %0d, adjust change %0d", m, t.grid, pe,
                     u, -t.adjust_change);
          t.phase_prev = int'(pe);
          t.phase_error = int'(pe);
          if (t.enable) begin
            if (pe <= -512 || pe >= 512) t.lock_count = 0;
            else if (t.lock_count < 16) t.lock_count = t.lock_count + 1;
          end
        end
      end
      tods[k] = t;
    end
  endfunction

  function automatic void tod_advance_all();
    for (int k = 0; k < tods.size(); k++) begin
      tod_state_t t;
      longint increment;
      t = tods[k];
      t.tod_past = {t.tod_past[2:0], t.tod[67:20]};
      increment = longint'({32'd0, tod_step}) + longint'(t.enable ? t.adjust : 0);
      t.tod = t.tod + 72'(increment);
      t.grid = t.grid + increment;
      if (t.grid >= GRID_SPAN) t.grid = t.grid - GRID_SPAN;
      tods[k] = t;
    end
  endfunction

  function automatic void dedup_tods();
    for (int a = tods.size() - 1; a > 0; a--) begin
      for (int b = 0; b < a; b++) begin
        tod_state_t x;
        tod_state_t y;
        x = tods[a];
        y = tods[b];
        x.id = 0;
        y.id = 0;
        if (x == y) begin
          tods.delete(a);
          break;
        end
      end
    end
  endfunction

  // ToD of the cycle back cycles ago; every hypothesis must agree
  function automatic logic [47:0] tod_back(input int back);
    logic [47:0] value;
    value = (back == 0) ? tods[0].tod[67:20] : tods[0].tod_past[back - 1];
    foreach (tods[k]) begin
      logic [47:0] other;
      other = (back == 0) ? tods[k].tod[67:20] : tods[k].tod_past[back - 1];
      if (other != value) begin
        bench_problem("ToD is not resolved where a stamp needs it");
        break;
      end
    end
    return value;
  endfunction

  // first cycle at or after m whose ToD reaches target, with the step held
  function automatic longint tod_reach(input logic [71:0] tod, input longint m, input logic [47:0] target);
    longint now_int;
    longint need;
    longint step;
    now_int = longint'(tod[71:24]);
    if (now_int >= longint'(target)) return m;
    step = longint'({32'd0, tod_step});
    need = ((longint'(target) - now_int) << 24) - longint'({40'd0, tod[23:0]});
    return m + (need + step - 1) / step;
  endfunction

  function automatic longint tod_reach_for(input tod_state_t t, input longint m, input logic [47:0] target);
    if (t.load_cycle > m) return tod_reach({t.load_value, 24'd0}, t.load_cycle, target);
    return tod_reach(t.tod, m, target);
  endfunction

  // a load of ToD lands in some cycle of its access
  function automatic void new_tod_window(input longint lo, input longint hi, input logic [47:0] value);
    tod_state_t made [$];
    foreach (tods[k]) begin
      for (longint n = lo; n <= hi; n++) begin
        tod_state_t t;
        t = tods[k];
        t.id = next_tod_id++;
        t.load_cycle = n;
        t.load_value = value;
        made.push_back(t);
      end
    end
    tods = made;
  endfunction

  // a DPLL setting lands in some cycle of its access
  function automatic void split_tod_setting(input longint lo, input longint hi, input bit control,
                                            input logic [31:0] data);
    tod_state_t made [$];
    foreach (tods[k]) begin
      for (longint n = lo; n <= hi; n++) begin
        tod_state_t t;
        t = tods[k];
        t.id = next_tod_id++;
        if (control) begin
          t.enable_next = data[0];
          t.enable_cycle = n;
        end else begin
          t.gains_next = data;
          t.gains_cycle = n;
        end
        made.push_back(t);
      end
    end
    tods = made;
  endfunction

  // ---------------------------------------------------------------
  // register model
  // ---------------------------------------------------------------

  function automatic bit mapped(input logic [15:0] address);
    if (address[1:0] != 0) return 0;
    if (address <= ADDR_DPLL_ADJUST) return 1;
    if (address >= ADDR_LOOP_CONTROL && address <= ADDR_CORR_LIMIT) return 1;
    if (address >= 16'h0400 && address <= 16'h057C) return 1;
    if (address >= 16'h1000 && address <= 16'h1FFF) return 1;
    if (address >= 16'h8000 && address <= 16'h8FFF) return 1;
    return 0;
  endfunction

  function automatic bit channel_word_listed(input int word);
    return word <= WORD_CHANNEL_STATUS || (word >= WORD_NOMINAL_RATE && word < WORD_RATE_ACC + 8);
  endfunction

  function automatic bit plan_write(input logic [15:0] address);
    return (address >= 16'h8000 && address <= 16'h8FFF) || address == ADDR_PLAN_LENGTH
           || address == ADDR_PLAN_PERIOD;
  endfunction

  function automatic int effective_length(input logic [9:0] raw);
    if (raw == 0) return 1;
    if (raw > 512) return 512;
    return int'(raw);
  endfunction

  // The lock bit is checked 300 cycles (25 reference edges) after an enable,
  // and from two cycles after the access that clears it, or from reset. The
  // clear lands in DPLL_CONTROL by the cycle after the access and the lock
  // count is zero from the next edge.
  function automatic bit lock_known();
    if (!dpll_enable) return model_cycle > dpll_disable_cycle + 1;
    return dpll_enable_cycle >= 0 && model_cycle > dpll_enable_cycle + 300;
  endfunction

  // value of a register in this model cycle, with a second acceptable value
  function automatic void register_value(input logic [15:0] address, output logic [31:0] value,
                                         output logic [31:0] other, output logic [31:0] mask);
    int shadow;
    shadow = 1 - active_bank;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (address >= 16'h8000 && address <= 16'h8FFF) begin
      int entry;
      entry = int'(address[11:3]);
      value = address[2] ? bank[shadow][entry][63:32] : bank[shadow][entry][31:0];
    end else if (address >= 16'h1000 && address <= 16'h1FFF) begin
      int ch;
      int word;
      int g;
      ch = int'(address[11:10]);
      word = int'(address[9:2]);
      g = 8 * ch + (word & 7);
      case (word & 'hF8)
        'h00: begin
          case (word)
            WORD_CONTROL: value = {31'd0, channel_enable[ch]};
            WORD_RATE_WINDOW: value = {16'd0, rate_window[ch]};
            WORD_BEAM_ENABLE: value = {24'd0, beam_enable[ch]};
            WORD_CHANNEL_STATUS: value = {28'd0, has_dwell[ch], active_beam[ch]};
            default: value = 0;
          endcase
        end
        WORD_NOMINAL_RATE: value = {8'd0, nominal_reg[g]};
        WORD_UNDERRUN_COUNT: value = 32'(saturate(longint'(beams[g][0].underruns), 0, 65535));
        WORD_STALL_COUNT: value = 32'(saturate(stall_cycles[g], 0, 65535));
        WORD_DISCARD_COUNT: value = 32'(saturate(discards[g], 0, 65535));
        WORD_RATE_ACC: value = 32'(signed'(beams[g][0].acc));
        default: value = 0;
      endcase
    end else if (address >= ADDR_DELAY_TARGET && address < ADDR_SYMBOL_PERIOD) begin
      value = {8'd0, delay_target[address[6:2]]};
    end else if (address >= ADDR_SYMBOL_PERIOD && address < ADDR_LOOP_ERROR) begin
      value = {12'd0, symbol_period[address[6:2]]};
    end else if (address >= ADDR_LOOP_ERROR && address <= 16'h057C) begin
      value = 32'(beams[address[6:2]][0].loop_error);
    end else begin
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_STATUS: begin
          value = {29'd0, 1'(active_bank), swap_pending, running};
          if (lock_known()) value[3] = tods[0].lock_count >= 16;
          else mask = 32'hFFFF_FFF7;
        end
        ADDR_PLAN_CONTROL: value = {30'd0, swap_pending, running};
        ADDR_PLAN_LENGTH: value = {22'd0, bank_length_raw[shadow]};
        ADDR_PLAN_PERIOD: value = bank_period[shadow];
        ADDR_EPOCH_LO: value = epoch[31:0];
        ADDR_EPOCH_HI: value = {16'd0, epoch[47:32]};
        ADDR_LATE_COUNT: value = 32'(late_count > 65535 ? 65535 : late_count);
        ADDR_TOD_LO: value = tods[0].tod[55:24];
        ADDR_TOD_HI: value = {16'd0, tod_hi_read};
        ADDR_TOD_STEP: value = tod_step;
        ADDR_DPLL_CONTROL: value = {31'd0, dpll_enable};
        ADDR_DPLL_GAINS: value = dpll_gains;
        ADDR_DPLL_PHASE: value = 32'(tods[0].phase_error);
        ADDR_DPLL_ADJUST: value = 32'(tods[0].adjust);
        ADDR_LOOP_CONTROL: value = {31'd0, loop_enable};
        ADDR_LOOP_GAINS: value = {loop_kp, loop_ki};
        ADDR_CORR_LIMIT: value = {17'd0, corr_limit};
        default: value = 0;
      endcase
    end
    other = value;

    // The length and period registers may read back clamped, or follow the
    // bank through a flip; the specification leaves both open.
    if (address == ADDR_PLAN_LENGTH) begin
      other = (flips > 0) ? {22'd0, bank_length_raw[active_bank]} : 32'(effective_length(bank_length_raw[shadow]));
    end
    if (address == ADDR_PLAN_PERIOD && flips > 0) other = bank_period[active_bank];

    // An entry issued late lands somewhere in its issue window, which no
    // dwell start narrows when its channels are off.
    if (address == ADDR_LATE_COUNT && late_count > 0 && late_count <= 65535 && model_cycle <= last_issue_hi + 4)
      other = 32'(late_count - 1);
  endfunction

  // match a read against every hypothesis in this cycle
  function automatic void collect_check(input int slot);
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] mask;
    logic [15:0] address;
    check_t c;
    c = checks[slot];
    address = c.address;
    register_value(address, value, other, mask);
    if (((c.value ^ value) & mask) == 0 || ((c.value ^ other) & mask) == 0) c.seen = 1;
    if (alternate.exists(address) && c.value == alternate[address]) c.seen = 1;

    // per-beam registers may differ between hypotheses
    if (address >= ADDR_LOOP_ERROR && address <= 16'h057C) begin
      foreach (beams[address[6:2]][k]) if (c.value == 32'(beams[address[6:2]][k].loop_error)) c.seen = 1;
    end
    if (address >= 16'h1000 && address <= 16'h1FFF) begin
      int word;
      int g;
      word = int'(address[9:2]);
      g = 8 * int'(address[11:10]) + (word & 7);
      if ((word & 'hF8) == WORD_RATE_ACC) begin
        foreach (beams[g][k]) if (c.value == 32'(signed'(beams[g][k].acc))) c.seen = 1;
      end
      if ((word & 'hF8) == WORD_UNDERRUN_COUNT) begin
        foreach (beams[g][k]) if (c.value == 32'(saturate(longint'(beams[g][k].underruns), 0, 65535))) c.seen = 1;
      end
      if ((word & 'hF8) == WORD_FIFO_LEVEL) begin
        longint low;
        longint high;
        level_bounds(g, model_cycle, low, high);
        if (!c.range) begin
          c.range = 1;
          c.low = low;
          c.high = high;
        end else begin
          if (low < c.low) c.low = low;
          if (high > c.high) c.high = high;
        end
        c.seen = longint'(c.value) >= c.low && longint'(c.value) <= c.high;
      end
      if ((word & 'hF8) == WORD_STALL_COUNT) begin
        longint low;
        longint high;
        high = saturate(stall_cycles[g], 0, 65535);
        low = saturate(stall_cycles[g] - stall_slack[g], 0, 65535);
        if (!c.range) begin
          c.range = 1;
          c.low = low;
          c.high = high;
        end else begin
          if (low < c.low) c.low = low;
          if (high > c.high) c.high = high;
        end
        c.seen = longint'(c.value) >= c.low && longint'(c.value) <= c.high;
      end
    end

    // time-of-day registers, per hypothesis
    if (address == ADDR_TOD_LO || address == ADDR_DPLL_PHASE || address == ADDR_DPLL_ADJUST
        || address == ADDR_STATUS) begin
      foreach (tods[k]) begin
        logic [31:0] candidate;
        logic [31:0] candidate_mask;
        candidate_mask = mask;
        case (address)
          ADDR_TOD_LO: candidate = tods[k].tod[55:24];
          ADDR_DPLL_PHASE: candidate = 32'(tods[k].phase_error);
          ADDR_DPLL_ADJUST: candidate = 32'(tods[k].adjust);
          default: begin
            candidate = value;
            if (lock_known()) candidate[3] = tods[k].lock_count >= 16;
          end
        endcase
        if (((c.value ^ candidate) & candidate_mask) == 0) begin
          c.seen = 1;
          check_tod_hit[slot][tods[k].id] = 1;
          if (address == ADDR_TOD_LO) tod_hi_read = tods[k].tod[71:56];
        end
      end
    end
    checks[slot] = c;
  endfunction

  function automatic void finish_check(input int slot);
    check_t c;
    c = checks[slot];
    if (!c.seen) begin
      if (c.range) begin
        fail($sformatf("read of %h gave %0d, expected %0d to %0d", c.address, c.value, c.low, c.high));
      end else begin
        logic [31:0] value;
        logic [31:0] other;
        logic [31:0] mask;
        register_value(c.address, value, other, mask);
        fail($sformatf("read of %h gave %h, the model has %h at the end of the access", c.address, c.value, value));
      end
    end

    // drop time hypotheses that the read ruled out
    if (c.seen && (c.address == ADDR_TOD_LO || c.address == ADDR_DPLL_PHASE || c.address == ADDR_DPLL_ADJUST
                   || c.address == ADDR_STATUS)) begin
      tod_state_t kept [$];
      foreach (tods[k]) if (check_tod_hit[slot].exists(tods[k].id)) kept.push_back(tods[k]);
      if (kept.size() > 0) tods = kept;
    end
    check_tod_hit[slot].delete();
    checks[slot] = '0;
  endfunction

  // bounds of a FIFO level, given how late a symbol may land
  function automatic void level_bounds(input int g, input longint m, output longint low, output longint high);
    int most;
    int least;
    int landed_sure;
    most = beams[g][0].consumed;
    least = beams[g][0].consumed;
    foreach (beams[g][k]) begin
      if (beams[g][k].consumed > most) most = beams[g][k].consumed;
      if (beams[g][k].consumed < least) least = beams[g][k].consumed;
    end
    landed_sure = symbol_data[g].size();
    while (landed_sure > least && !available_sure(g, landed_sure - 1, m)) landed_sure--;
    low = longint'(landed_sure - most);
    high = longint'(symbol_data[g].size() + landing_count(g, m) - least);
    if (low < 0) low = 0;
    if (high > FIFO_DEPTH) high = FIFO_DEPTH;
    if (low > FIFO_DEPTH) low = FIFO_DEPTH;
  endfunction

  // ---------------------------------------------------------------
  // accesses
  // ---------------------------------------------------------------

  function automatic bit reset_overlaps(input access_t a);
    foreach (reset_assert[k]) begin
      if (reset_assert[k] >= a.lo - 2 && reset_assert[k] <= a.hi + 1) return 1;
    end
    return 0;
  endfunction

  function automatic bit timing_write(input access_t a);
    if (a.address == ADDR_TOD_LO || a.address == ADDR_DPLL_CONTROL || a.address == ADDR_DPLL_GAINS) return 1;
    if (a.address >= 16'h1000 && a.address <= 16'h1FFF && (int'(a.address[9:2]) & 'hF8) == WORD_NOMINAL_RATE)
      return 1;
    return 0;
  endfunction

  // Reads open their check and timing writes split the hypotheses when the
  // access window opens; everything else settles when it has closed.
  function automatic access_t open_access(input access_t a);
    a.opened = 1;
    if (a.in_reset) return a;
    if (a.aborted && a.write && mapped(a.address) && a.strobes == 4'hF && !reset_overlaps(a))
      alternate[a.address] = masked_write(a.address, a.data);
    if (reset_overlaps(a) || a.aborted) return a;
    if (a.response != RESP_OKAY || !mapped(a.address)) return a;
    if (a.write) begin
      if (a.strobes != 4'hF) return a;
      if (a.address == ADDR_TOD_HI) tod_hi_write = a.data;

      // A cleared channel enable may stop the samples in any cycle of the
      // access, and the pins of those cycles are checked before it settles.
      if (a.address >= 16'h1000 && a.address <= 16'h1FFF && int'(a.address[9:2]) == WORD_CONTROL && !a.data[0]
          && channel_enable[int'(a.address[11:10])]) begin
        loose_from[int'(a.address[11:10])] = a.lo + PIN_LATENCY;
        loose_to[int'(a.address[11:10])] = a.hi + 1 + PIN_LATENCY + 2;
      end
      if (a.address == ADDR_TOD_LO) begin
        new_tod_window(a.lo + 1, a.hi + 2, {tod_hi_write[15:0], a.data});
        tod_dirty = 0;
      end
      if (a.address == ADDR_DPLL_CONTROL) split_tod_setting(a.lo, a.hi + 1, 1, a.data);
      if (a.address == ADDR_DPLL_GAINS) split_tod_setting(a.lo, a.hi + 1, 0, a.data);
      if (a.address >= 16'h1000 && a.address <= 16'h1FFF && (int'(a.address[9:2]) & 'hF8) == WORD_NOMINAL_RATE) begin
        int g;
        g = 8 * int'(a.address[11:10]) + (int'(a.address[9:2]) & 7);
        split_nominal(g, a.data[23:0], a.lo, a.hi + 1);
      end
      return a;
    end
    for (int slot = 0; slot < MAX_CHECKS; slot++) begin
      if (!checks[slot].active) begin
        check_t c;
        c = '0;
        c.active = 1;
        c.address = a.address;
        c.value = a.data;
        c.first = a.lo - READ_SLACK;
        c.last = a.hi + READ_SLACK;
        checks[slot] = c;
        return a;
      end
    end
    bench_problem("too many reads in flight");
    return a;
  endfunction

  function automatic void settle_access(input access_t a);
    bit expect_error;
    bit either;

    // taken by the slave after rst_n asserted, so nothing of it is performed
    if (a.in_reset) begin
      if (a.response != RESP_SLVERR)
        fail($sformatf("%s of %h taken in a core reset answered %b, expected %b", a.write ? "write" : "read",
                       a.address, a.response, RESP_SLVERR));
      if (!a.write && a.data != 0)
        fail($sformatf("read of %h taken in a core reset answered with data %h", a.address, a.data));
      return;
    end
    if (reset_overlaps(a)) return;

    if (a.aborted) return;

    // response code
    expect_error = !mapped(a.address) || (a.write && a.strobes != 4'hF);
    either = 0;
    if (a.write && plan_write(a.address) && mapped(a.address) && a.strobes == 4'hF) begin
      if (swap_pending) expect_error = 1;
      if (last_flip >= a.lo - 2 && last_flip <= a.hi + 2) either = 1;
    end
    if (a.address >= 16'h1000 && a.address <= 16'h1FFF && !channel_word_listed(int'(a.address[9:2]))) either = 1;
    if (!either && a.response != (expect_error ? RESP_SLVERR : RESP_OKAY))
      fail($sformatf("%s of %h answered %b, expected %b", a.write ? "write" : "read", a.address, a.response,
                     expect_error ? RESP_SLVERR : RESP_OKAY));
    if (!a.write && a.response != RESP_OKAY && a.data != 0)
      fail($sformatf("read of %h answered an error with data %h", a.address, a.data));
    if (a.write && a.response == RESP_OKAY && a.strobes == 4'hF && mapped(a.address) && !timing_write(a))
      apply_write(a);
    if (a.write && a.response == RESP_OKAY && timing_write(a)) apply_register(a);
  endfunction

  function automatic logic [31:0] masked_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= ADDR_DELAY_TARGET && address < ADDR_SYMBOL_PERIOD) return {8'd0, data[23:0]};
    if (address >= ADDR_SYMBOL_PERIOD && address < ADDR_LOOP_ERROR) return {12'd0, data[19:0]};
    case (address)
      ADDR_EPOCH_HI: return {16'd0, data[15:0]};
      ADDR_CORR_LIMIT: return {17'd0, data[14:0]};
      ADDR_LOOP_CONTROL: return {31'd0, data[0]};
      ADDR_DPLL_CONTROL: return {31'd0, data[0]};
      default: return data;
    endcase
  endfunction

  // register values of the writes whose timing was split earlier
  function automatic void apply_register(input access_t a);
    if (a.address == ADDR_DPLL_CONTROL) begin
      if (a.data[0] && !dpll_enable) dpll_enable_cycle = a.hi;
      if (!a.data[0] && dpll_enable) dpll_disable_cycle = a.hi;
      dpll_enable = a.data[0];
    end
    if (a.address == ADDR_DPLL_GAINS) dpll_gains = a.data;
    if (a.address >= 16'h1000 && a.address <= 16'h1FFF)
      nominal_reg[8 * int'(a.address[11:10]) + (int'(a.address[9:2]) & 7)] = a.data[23:0];
  endfunction

  // apply a plain write that the slave answered with OKAY
  function automatic void apply_write(input access_t a);
    logic [15:0] address;
    logic [31:0] data;
    longint effect;
    address = a.address;
    data = a.data;
    effect = a.hi + 1;
    if (alternate.exists(address)) alternate.delete(address);

    if (address >= 16'h8000 && address <= 16'h8FFF) begin
      int entry;
      entry = int'(address[11:3]);
      if (address[2]) bank[1 - active_bank][entry][63:32] = data;
      else bank[1 - active_bank][entry][31:0] = data;
      return;
    end

    if (address >= 16'h1000 && address <= 16'h1FFF) begin
      int ch;
      int word;
      int g;
      ch = int'(address[11:10]);
      word = int'(address[9:2]);
      g = 8 * ch + (word & 7);
      case (word & 'hF8)
        'h00: begin
          case (word)
            WORD_CONTROL: begin
              if (data[0] != channel_enable[ch]) begin
                enable_busy_from[ch] = a.lo;
                enable_busy_to[ch] = effect;
                // A dwell command still waiting is forgotten with the enable.
                if (!data[0]) begin
                  has_dwell[ch] = 0;
                  pending_start[ch].valid = 0;
                  loose_from[ch] = a.lo + PIN_LATENCY;
                  loose_to[ch] = effect + PIN_LATENCY + 2;
                end
              end
              channel_enable[ch] = data[0];
            end
            WORD_RATE_WINDOW: rate_window[ch] = data[15:0];
            WORD_BEAM_ENABLE: begin
              // The write may land anywhere in its access, so the stalls
              // counted here since it began may not have happened.
              for (int b = 0; b < 8; b++) begin
                if (beam_enable[ch][b] && !data[b]) begin
                  empty_fifo(8 * ch + b, a.lo);
                  if (stall_last[8 * ch + b] >= a.lo)
                    stall_slack[8 * ch + b] += stall_last[8 * ch + b]
                                               - ((stall_run_start[8 * ch + b] > a.lo) ? stall_run_start[8 * ch + b] : a.lo) + 1;
                end
              end
              beam_enable_changing[ch] = beam_enable[ch] ^ data[7:0];
              beam_enable[ch] = data[7:0];
              beam_enable_busy_from[ch] = a.lo - 16;
              beam_enable_busy_to[ch] = effect;
            end
            default: ;
          endcase
        end
        WORD_UNDERRUN_COUNT: begin
          foreach (beams[g][k]) beams[g][k].underruns = 0;
          counter_busy_from[g] = a.lo;
          counter_busy_to[g] = effect;
        end
        WORD_DISCARD_COUNT: discards[g] = 0;
        WORD_STALL_COUNT: begin
          stall_cycles[g] = 0;
          stall_slack[g] = 0;
          stall_busy_from[g] = a.lo;
          stall_busy_to[g] = effect;
        end
        default: ;
      endcase
      return;
    end

    if (address >= ADDR_DELAY_TARGET && address < ADDR_SYMBOL_PERIOD) begin
      delay_target[address[6:2]] = data[23:0];
      target_busy_from[address[6:2]] = a.lo;
      target_busy_to[address[6:2]] = effect + 40;
      return;
    end
    if (address >= ADDR_SYMBOL_PERIOD && address < ADDR_LOOP_ERROR) begin
      symbol_period[address[6:2]] = data[19:0];
      target_busy_from[address[6:2]] = a.lo;
      target_busy_to[address[6:2]] = effect + 40;
      return;
    end

    case (address)
      ADDR_PLAN_CONTROL: begin
        if (data[1]) begin
          arm_lo = a.lo;
          arm_hi = a.hi;
          if (trace_plan) $display("trace plan: armed by the write of cycles %0d to %0d", a.lo, a.hi);
          if (running) swap_pending = 1;
          else flip_banks();
        end
        if (data[0] && !running) begin
          running = 1;
          next_entry = 0;
          issue_planned = 0;
          run_lo = a.lo;
          run_hi = a.hi;
          last_issue_lo = -1000;
          last_issue_hi = -1000;
        end else if (!data[0] && running) begin
          if (issue_planned && issue_lo <= effect + 2) bench_problem("plan stopped while an entry issues");
          running = 0;
          issue_planned = 0;
        end
      end
      ADDR_PLAN_LENGTH: bank_length_raw[1 - active_bank] = data[9:0];
      ADDR_PLAN_PERIOD: bank_period[1 - active_bank] = data;
      ADDR_EPOCH_LO: epoch[31:0] = data;
      ADDR_EPOCH_HI: epoch[47:32] = data[15:0];
      ADDR_LATE_COUNT: late_count = 0;
      ADDR_TOD_STEP: begin
        tod_step = data;
        tod_dirty = 1;
      end
      ADDR_LOOP_CONTROL: begin
        loop_enable = data[0];
        loop_busy_from = a.lo;
        loop_busy_to = effect;
      end
      ADDR_LOOP_GAINS: begin
        loop_kp = data[31:16];
        loop_ki = data[15:0];
        loop_busy_from = a.lo;
        loop_busy_to = effect;
      end
      ADDR_CORR_LIMIT: begin
        corr_limit = data[14:0];
        loop_busy_from = a.lo;
        loop_busy_to = effect;
      end
      default: ;
    endcase
  endfunction

  // a nominal rate lands in some cycle of its access
  function automatic void split_nominal(input int g, input logic [23:0] rate, input longint lo, input longint hi);
    beam_state_t made [$];
    foreach (beams[g][k]) begin
      for (longint n = lo; n <= hi; n++) begin
        beam_state_t s;
        s = beams[g][k];
        s.next_nominal = rate;
        s.switch_cycle = n;
        made.push_back(s);
      end
    end
    beams[g] = made;
  endfunction

  function automatic void empty_fifo(input int g, input longint lo);
    int ch;
    ch = g / 8;
    if (has_dwell[ch] && int'(active_beam[ch]) == g % 8) bench_problem($sformatf("beam %0d emptied in its dwell", g));
    foreach (beams[g][k]) beams[g][k].consumed = symbol_data[g].size();
  endfunction

  function automatic void flip_banks();
    if (trace_plan) $display("trace plan: banks flip in cycle %0d", model_cycle);
    active_bank = 1 - active_bank;
    swap_pending = 0;
    flips++;
    last_flip = model_cycle;
  endfunction

  // ---------------------------------------------------------------
  // core reset
  // ---------------------------------------------------------------

  // The core leaves reset on the third edge after rst_n rises, so ToD holds
  // zero in that edge's cycle and adds its first step on the fourth edge.
  // This is the one absolute time that the pins give.
  function automatic void reset_core_state(input longint released);
    clear_state();
    tods.delete();
    for (int lat = 2; lat <= (use_dpll ? 3 : 2); lat++) begin
      for (int adj = (use_dpll ? 0 : 1); adj <= (use_dpll ? 15 : 1); adj++) begin
        tod_state_t t;
        t = fresh_tod();
        t.id = next_tod_id++;
        t.load_cycle = released + RESET_EDGES;
        t.load_value = 0;
        t.detect_latency = 2'(lat);
        t.adjust_latency = 4'(adj);
        tods.push_back(t);
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // framer symbols
  // ---------------------------------------------------------------

  function automatic int occupancy(input int g);
    int least;
    least = beams[g][0].consumed;
    foreach (beams[g][k]) if (beams[g][k].consumed < least) least = beams[g][k].consumed;
    return symbol_data[g].size() - least;
  endfunction

  // Symbols pass the landing FIFO of their channel in order, one a cycle; a
  // symbol for a full, enabled beam holds up every symbol behind it.
  function automatic void land_symbols(input longint m);
    while (accept_cycle.size() > 0 && accept_cycle[0] <= m) begin
      longint accepted;
      int g;
      int ch;
      logic [31:0] data;
      accepted = accept_cycle.pop_front();
      g = int'(accept_beam.pop_front());
      data = accept_data.pop_front();
      in_flight[g]--;
      ch = g / 8;
      if (core_reset_from >= 0 && accepted >= core_reset_from && accepted <= core_reset_to + 2)
        fail($sformatf("framer %0d transferred a symbol during the core reset", ch));
      if (accepted >= beam_enable_busy_from[ch] && accepted <= beam_enable_busy_to[ch]
          && beam_enable_changing[ch][g % 8])
        bench_problem($sformatf("symbol for beam %0d sent while its enable changes", g));
      landing_beam[ch].push_back(5'(g));
      landing_data[ch].push_back(data);
      landing_accept[ch].push_back(accepted);
    end
    for (int ch = 0; ch < 4; ch++) begin
      if (landing_beam[ch].size() > 0 && landing_accept[ch][0] + LINK_DELAY <= m) begin
        int g;
        g = int'(landing_beam[ch][0]);
        if (!beam_enable[ch][g % 8]) begin
          discards[g]++;
          void'(landing_beam[ch].pop_front());
          void'(landing_data[ch].pop_front());
          void'(landing_accept[ch].pop_front());
        end else if (occupancy(g) < FIFO_DEPTH) begin
          symbol_data[g].push_back(landing_data[ch].pop_front());
          symbol_accept[g].push_back(landing_accept[ch].pop_front());
          symbol_cycle[g].push_back(m);
          void'(landing_beam[ch].pop_front());
        end else begin
          stall_cycles[g]++;
          if (stall_last[g] != m - 1) stall_run_start[g] = m;
          stall_last[g] = m;
          if (m >= stall_busy_from[g] && m <= stall_busy_to[g])
            bench_problem($sformatf("beam %0d stalls while its stall counter clears", g));
        end
      end
    end
  endfunction

  function automatic int landing_count(input int g, input longint m);
    int count;
    count = 0;
    foreach (landing_beam[g / 8][k]) if (int'(landing_beam[g / 8][k]) == g && landing_accept[g / 8][k] + 1 <= m) count++;
    return count;
  endfunction

  function automatic bit available_sure(input int g, input int index, input longint m);
    return m >= symbol_cycle[g][index] + SURE_DELAY;
  endfunction

  // consume the oldest symbol of a beam, or a zero on an underrun
  function automatic logic [31:0] take_symbol(input int g, inout beam_state_t s, input longint m);
    if (s.consumed >= symbol_data[g].size() && landing_count(g, m - 1) > 0)
      bench_problem($sformatf("beam %0d consumes while its next symbol may still be landing", g));
    if (s.consumed < symbol_data[g].size()) begin
      if (available_sure(g, s.consumed, m)) begin
        s.consumed++;
        return symbol_data[g][s.consumed - 1];
      end
      if (m >= symbol_accept[g][s.consumed] + 2)
        bench_problem($sformatf("beam %0d consumes symbol %0d too soon after it was sent", g, s.consumed));
    end
    s.underruns++;
    if (m >= counter_busy_from[g] && m <= counter_busy_to[g])
      bench_problem($sformatf("underrun of beam %0d while its counter clears", g));
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // time plan
  // ---------------------------------------------------------------

  function automatic void plan_next_issue(input longint m);
    logic [63:0] entry;
    logic [47:0] start;
    longint eligible_lo;
    longint eligible_hi;
    longint lo;
    longint hi;
    int on_time_count;
    int late_hypotheses;
    entry = bank[active_bank][next_entry];
    start = epoch + {16'd0, entry[31:0]};
    if (last_issue_lo < run_lo) begin
      eligible_lo = run_lo + 2;
      eligible_hi = run_hi + 10;
    end else begin
      eligible_lo = last_issue_lo + 64;
      eligible_hi = last_issue_hi + 64;
    end
    if (tod_dirty) bench_problem("plan entry scheduled while the ToD step changes");
    issue_tod_ts.delete();
    on_time_count = 0;
    late_hypotheses = 0;
    lo = 0;
    hi = 0;
    foreach (tods[k]) begin
      longint on_time;
      if (tods[k].enable || tods[k].adjust != 0) bench_problem("plan entry scheduled while the DPLL adjusts ToD");
      on_time = tod_reach_for(tods[k], m, start) - ISSUE_AHEAD;
      if (on_time >= eligible_hi + 3) begin
        issue_tod_ts[tods[k].id] = on_time;
        if (on_time_count == 0 || on_time < lo) lo = on_time;
        if (on_time_count == 0 || on_time > hi) hi = on_time;
        on_time_count++;
      end else if (on_time <= eligible_lo - 1) begin
        late_hypotheses++;
      end else begin
        bench_problem($sformatf("plan entry %0d, start %0d, is near the late limit", next_entry, start));
      end
    end
    if (on_time_count > 0 && late_hypotheses > 0) bench_problem("plan entry is late for only some ToD hypotheses");
    issue_planned = 1;
    issue_late = 0;
    issue_start = start;
    if (on_time_count > 0) begin
      issue_lo = lo;
      issue_hi = hi;
      if (lo == hi) issue_tod_ts.delete();
    end else begin
      issue_lo = eligible_lo;
      issue_hi = eligible_hi + 4;
      issue_tod_ts.delete();
      issue_late = 1;
    end
  endfunction

  function automatic void sequence_plan(input longint m);
    logic [63:0] entry;
    if (!running) return;
    if (!issue_planned) plan_next_issue(m);

    // A late first entry may be planned only after its window opened, when
    // the run write settles, and then issues at once.
    if (m < issue_lo) return;

    // issue the entry to every channel it names
    entry = bank[active_bank][next_entry];
    for (int ch = 0; ch < 4; ch++) begin
      if (entry[35 + 4 * ch]) begin
        if (m >= enable_busy_from[ch] - 1 && m <= enable_busy_to[ch] + 1 && channel_enable[ch])
          bench_problem($sformatf("dwell command for channel %0d while its enable rises", ch));
        if (channel_enable[ch]) begin
          start_t s;
          s.valid = 1;
          s.lo = issue_lo + DWELL_LEAD;
          s.hi = issue_hi + DWELL_LEAD;
          s.beam = entry[32 + 4 * ch +: 3];
          s.start = issue_start;
          s.observe = issue_hi != issue_lo;
          if (pending_start[ch].valid) bench_problem($sformatf("two dwell commands pending on channel %0d", ch));
          pending_start[ch] = s;
        end
      end
    end
    if (trace_plan)
      $display("trace plan: entry %0d of bank %0d issued in cycle %0d to %0d, start %0d%s", next_entry, active_bank,
               issue_lo, issue_hi, issue_start, issue_late ? ", late" : "");
    if (issue_late) begin
      late_count++;
      late_dwells++;
    end
    last_issue_lo = issue_lo;
    last_issue_hi = issue_hi;
    issue_planned = 0;
    observe_tod_ts = issue_tod_ts;
    issue_tod_ts.delete();
    next_entry++;

    // wrap to the start of the plan
    if (next_entry >= effective_length(bank_length_raw[active_bank])) begin
      next_entry = 0;
      epoch = epoch + {16'd0, bank_period[active_bank]};
      passes++;
      if (arm_hi >= 0 && arm_hi + 2 >= m && arm_lo <= m + 2) bench_problem("swap armed just as the plan wraps");
      if (swap_pending) flip_banks();
    end
  endfunction

  // place a dwell start that only the pins can show
  function automatic void observe_start(input longint m);
    longint seen;
    bit any;
    seen = -1;
    any = 0;
    for (int ch = 0; ch < 4; ch++) begin
      if (pending_start[ch].valid && pending_start[ch].observe && pending_start[ch].lo == m) begin
        logic [4:0] global_beam;
        longint found;
        any = 1;
        global_beam = 5'(8 * ch + int'(pending_start[ch].beam));
        found = -1;
        if (has_dwell[ch] && active_beam[ch] == pending_start[ch].beam)
          bench_problem($sformatf("channel %0d repeats its beam where the start must be observed", ch));
        for (longint q = pending_start[ch].lo + PIN_LATENCY; q <= pending_start[ch].hi + PIN_LATENCY; q++) begin
          if (q > cycle) begin
            bench_problem("an observed dwell start lies beyond the recorded pins");
            break;
          end
          if (ring_valid[q % RING][ch] && ring_data[q % RING][ch][36:32] == global_beam
              && (!ring_valid[(q - 1) % RING][ch] || ring_data[(q - 1) % RING][ch][36:32] != global_beam)) begin
            found = q - PIN_LATENCY;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("channel %0d: dwell of beam %0d not seen to start between cycles %0d and %0d", ch,
                         global_beam, pending_start[ch].lo, pending_start[ch].hi));
        end else if (seen >= 0 && found != seen) begin
          fail($sformatf("channel %0d starts its dwell in cycle %0d, another channel in %0d", ch, found, seen));
        end else begin
          seen = found;
        end
      end
    end
    if (!any) return;
    if (seen < 0) seen = m;
    observed_starts++;

    // every channel of the entry starts together
    for (int ch = 0; ch < 4; ch++) begin
      if (pending_start[ch].valid && pending_start[ch].observe && pending_start[ch].lo == m) begin
        pending_start[ch].lo = seen;
        pending_start[ch].hi = seen;
        pending_start[ch].observe = 0;
      end
    end
    last_issue_lo = seen - DWELL_LEAD;
    last_issue_hi = seen - DWELL_LEAD;

    // keep the ToD hypotheses that give this start
    if (observe_tod_ts.num() > 0) begin
      tod_state_t kept [$];
      foreach (tods[k]) begin
        if (observe_tod_ts.exists(tods[k].id) && observe_tod_ts[tods[k].id] + DWELL_LEAD == seen) kept.push_back(tods[k]);
      end
      if (kept.size() == 0) begin
        longint lowest;
        longint highest;
        lowest = 0;
        highest = 0;
        foreach (tods[k]) begin
          if (observe_tod_ts.exists(tods[k].id)) begin
            if (k == 0 || observe_tod_ts[tods[k].id] < lowest) lowest = observe_tod_ts[tods[k].id];
            if (k == 0 || observe_tod_ts[tods[k].id] > highest) highest = observe_tod_ts[tods[k].id];
          end
        end
        fail($sformatf("dwell start in cycle %0d fits no cycle of the ToD load, which gives starts %0d to %0d",
                       seen, lowest + DWELL_LEAD, highest + DWELL_LEAD));
      end
      else tods = kept;
      observe_tod_ts.delete();

      // plan the next entry again on the resolved ToD
      if (issue_planned && issue_lo > m) issue_planned = 0;
    end
  endfunction

  // ---------------------------------------------------------------
  // channels
  // ---------------------------------------------------------------

  function automatic void step_channel(input int ch, input longint m);
    bit starting;
    logic [2:0] new_beam;
    logic [47:0] new_start;
    int stamps_here;
    logic expected_valid;
    logic [36:0] expected_data [$];
    logic expected_dwell [$];
    bit matched [$];
    longint q;
    int active_global;

    starting = pending_start[ch].valid && !pending_start[ch].observe && pending_start[ch].lo == m;
    new_beam = pending_start[ch].beam;
    new_start = pending_start[ch].start;
    if (starting) begin
      pending_start[ch].valid = 0;
      has_dwell[ch] = 1;
      active_beam[ch] = new_beam;
      dwell_starts[ch]++;
      last_start_cycle[ch] = m;
      start_log[8 * ch + int'(new_beam)].push_back(m);
    end
    active_global = 8 * ch + int'(active_beam[ch]);
    stamps_here = 0;

    for (int b = 0; b < 8; b++) begin
      int g;
      g = 8 * ch + b;
      for (int k = 0; k < beams[g].size(); k++) begin
        beam_state_t s;
        longint rate;
        logic [24:0] sum;
        bit strobe;
        bit marker;
        s = beams[g][k];

        // rate in use this cycle
        if (s.switch_cycle == m) begin
          s.nominal = s.next_nominal;
          s.switch_cycle = -1;
        end
        if (s.corr_pending && s.corr_cycle == m) begin
          longint window;
          longint sum_acc;
          window = longint'({48'd0, rate_window[ch]});
          sum_acc = longint'(s.acc) + longint'(s.corr_value);
          if (k == 0 && beams[g].size() == 1 && (sum_acc > window || sum_acc < -window)) clamped_corrections++;
          s.acc = 18'(saturate(sum_acc, -window, window));
          s.corr_pending = 0;
          if (k == 0 && beams[g].size() == 1) begin
            corrections_applied++;
            acc_log[g].push_back(int'(s.acc));
          end
        end
        rate = saturate(longint'({40'd0, s.nominal}) + longint'(s.acc), 0, 64'hFF_FFFF);
        sum = {1'b0, s.phase} + 25'(rate);
        strobe = sum[24];
        s.phase = sum[23:0];
        marker = 0;
        if (strobe && k == 0) begin
          if (last_strobe[g] == m - 1) adjacent_strobes++;
          last_strobe[g] = m;
        end

        // dwell start and symbol strobes of the active beam
        if (starting && b == int'(new_beam)) begin
          logic [31:0] p0;
          logic [31:0] p1;
          p0 = take_symbol(g, s, m);
          p1 = take_symbol(g, s, m);
          s.history = {p1, p0, 32'd0, 32'd0};
          s.guard = 1;
          s.start = new_start;
        end
        if (has_dwell[ch] && b == int'(active_beam[ch]) && strobe) begin
          logic [31:0] next;
          next = take_symbol(g, s, m);
          s.history = {next, s.history[3:1]};
          if (s.guard) begin
            s.guard = 0;
            marker = 1;
            stamp(g, s, m);
            s.marked_at = m;
          end
        end

        // predicted sample of the active beam
        if (has_dwell[ch] && b == int'(active_beam[ch])) begin
          logic [31:0] value;
          logic [11:0] mu;
          mu = s.phase[23:12];
          if (break_name == "farrow") mu = mu + 1;
          value = s.guard ? 32'd0 : interpolate_symbol({s.history[3], s.history[2], s.history[1], s.history[0]},
                                                       mu, INTERP_ORDER);
          expected_data.push_back({5'(g), value});
          expected_dwell.push_back(marker);
        end
        beams[g][k] = s;
      end
    end

    // compare with the pins
    q = m + PIN_LATENCY + ((break_name == "sample_latency") ? 1 : 0);
    expected_valid = channel_enable[ch] && has_dwell[ch];
    if (q > cycle - RING + 8 && q <= cycle) begin
      logic seen_valid;
      logic [36:0] seen_data;
      logic seen_dwell;
      seen_valid = ring_valid[q % RING][ch];
      seen_data = ring_data[q % RING][ch];
      seen_dwell = ring_dwell[q % RING][ch];
      if (in_reset_window(q)) begin
        if (seen_valid) fail($sformatf("channel %0d pin cycle %0d: sample valid in or just after the core reset", ch, q));
      end else if (q >= loose_from[ch] && q <= loose_to[ch]) begin
        ;
      end else if (seen_valid != expected_valid) begin
        fail($sformatf("channel %0d pin cycle %0d: valid %b, expected %b", ch, q, seen_valid, expected_valid));
      end else if (expected_valid) begin
        int hits;
        hits = 0;
        samples_checked++;
        foreach (expected_data[k]) begin
          bit ok;
          ok = seen_data == expected_data[k] && seen_dwell == expected_dwell[k];
          matched.push_back(ok);
          if (ok) hits++;
        end
        if (hits == 0) begin
          fail($sformatf("channel %0d pin cycle %0d: sample %h dwell %b, expected %h dwell %b (%0d hypotheses)", ch,
                         q, seen_data, seen_dwell, expected_data[0], expected_dwell[0], expected_data.size()));
        end else if (hits < expected_data.size()) begin
          beam_state_t kept [$];
          foreach (beams[active_global][k]) if (matched[k]) kept.push_back(beams[active_global][k]);
          beams[active_global] = kept;
        end
        if (seen_dwell) markers_checked++;
      end
    end

    // log the stamp of the hypothesis that the pins kept
    if (has_dwell[ch] && beams[active_global][0].marked_at == m) begin
      beam_state_t s;
      s = beams[active_global][0];
      stamps_here = 1;
      last_marker_cycle[ch] = m;
      error_log[active_global].push_back(s.loop_error);
      stamp_log[active_global].push_back(m);
      if (active_global == trace_beam)
        $display("trace beam %0d: marker %0d, start %0d, error %0d, correction %0d, rate %0d", active_global, m,
                 s.start, s.loop_error, s.corr_pending ? s.corr_value : 0, s.acc);
    end
    channel_stamps[ch] = stamps_here;
  endfunction

  function automatic bit in_reset_window(input longint q);
    foreach (zero_from[k]) if (q >= zero_from[k] && q <= zero_to[k]) return 1;
    return 0;
  endfunction

  // error and correction of one stamp
  function automatic void stamp(input int g, inout beam_state_t s, input longint m);
    logic [31:0] stamp_time;
    logic [7:0] residue;
    longint e;
    stamp_time = tod_back(TOD_LATENCY + ((break_name == "stamp_tod") ? 1 : 0));
    residue = s.phase[23:16];
    if (m >= loop_busy_from - 8 && m <= loop_busy_to + 1)
      bench_problem($sformatf("stamp of beam %0d while the loop settings change", g));
    if (m >= target_busy_from[g] - 8 && m <= target_busy_to[g])
      bench_problem($sformatf("stamp of beam %0d while its target or period changes", g));
    e = loop_error(stamp_time, residue, symbol_period[g], delay_target[g], s.start);
    s.loop_error = int'(e);
    if (loop_enable && symbol_period[g] != 0) begin
      s.corr_value = int'(loop_correction(e, longint'(s.error_prev), loop_kp, loop_ki, corr_limit));
      s.corr_cycle = m + APPLY_DELAY + ((break_name == "loop_latency") ? 1 : 0);
      s.corr_pending = 1;
    end
    s.error_prev = int'(e);
    s.stamps++;
  endfunction

  // ---------------------------------------------------------------
  // one model cycle
  // ---------------------------------------------------------------

  function automatic void dedup_beams();
    for (int g = 0; g < NUM_BEAMS; g++) begin
      if (beams[g].size() > 1) begin
        for (int a = beams[g].size() - 1; a > 0; a--) begin
          for (int b = 0; b < a; b++) begin
            if (beams[g][a] == beams[g][b]) begin
              beams[g].delete(a);
              break;
            end
          end
        end
      end
    end
  endfunction

  function automatic void step(input longint m);
    int total_stamps;
    model_cycle = m;

    // a core reset that asserts in this cycle
    foreach (reset_assert[k]) begin
      if (reset_assert[k] == m) begin
        core_reset_from = reset_assert[k];
        core_reset_to = reset_release[k];
        reset_core_state(reset_release[k]);
      end
    end

    // accesses whose window opens or closes now
    foreach (accesses[k]) begin
      if (!accesses[k].opened && accesses[k].lo - READ_SLACK <= m) accesses[k] = open_access(accesses[k]);
    end
    while (accesses.size() > 0 && accesses[0].opened && accesses[0].hi + 1 <= m) begin
      access_t a;
      a = accesses.pop_front();
      settle_access(a);
    end

    tod_step_all(m);
    land_symbols(m);
    sequence_plan(m);
    observe_start(m);
    total_stamps = 0;
    for (int ch = 0; ch < 4; ch++) begin
      step_channel(ch, m);
      total_stamps += channel_stamps[ch];
    end
    if (total_stamps > most_stamps_in_cycle) most_stamps_in_cycle = total_stamps;
    if (total_stamps == 4) four_stamp_cycles++;
    stamps_seen += total_stamps;

    // reads in progress
    for (int slot = 0; slot < MAX_CHECKS; slot++) begin
      if (checks[slot].active && checks[slot].first <= m) begin
        collect_check(slot);
        if (checks[slot].last <= m) finish_check(slot);
      end
    end

    tod_advance_all();
    if ((m & 7) == 0) begin
      dedup_beams();
      if (tods.size() > 1) dedup_tods();
    end
    while (ref_edges.size() > 0 && ref_edges[0] + 8 < m) void'(ref_edges.pop_front());
  endfunction

  // record the pins and advance the model
  always @(negedge clk) begin
    int slot;
    slot = int'(cycle % RING);
    ring_valid[slot] = pin_valid;
    ring_data[slot] = pin_data;
    ring_dwell[slot] = pin_dwell;
    if (enabled) begin
      while (model_cycle < cycle - LAG) step(model_cycle + 1);
    end
  end

  // catch up with the pins at the end of a run
  function automatic void finish();
    while (model_cycle < cycle - PIN_LATENCY - 1) step(model_cycle + 1);
    for (int slot = 0; slot < MAX_CHECKS; slot++) begin
      if (checks[slot].active) finish_check(slot);
    end
  endfunction

endmodule
