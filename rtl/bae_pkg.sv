// Bangor-BAE shared definitions
package bae_pkg;

  // sizing
  localparam int INTERP_ORDER = 2;

  // channel organisation
  localparam int NUM_CHANNELS = 4;
  localparam int CHANNEL_BEAMS = 8;
  localparam int NUM_BEAMS = NUM_CHANNELS * CHANNEL_BEAMS;
  localparam int FIFO_DEPTH = 128;
  localparam int LANDING_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;

  // symbol clock and interpolation
  localparam int PHASE_BITS = 24;
  localparam int MU_BITS = 12;
  localparam int WINDOW_BITS = 16;
  localparam int ACC_BITS = 17;
  localparam int CORR_BITS = 16;
  localparam int RESIDUE_BITS = 8;

  // time of day: 48-bit nanoseconds with a 24-bit fraction
  localparam int TOD_BITS = 48;
  localparam int TOD_FRAC_BITS = 24;
  localparam int STAMP_BITS = 32;

  // loop arithmetic, times in units of 1/256 ns
  localparam int PERIOD_BITS = 20;
  localparam int TARGET_BITS = 24;
  localparam int ERROR_BITS = 21;
  localparam int GAIN_BITS = 16;
  localparam int GAIN_SHIFT = 16;

  // fixed latencies in core cycles
  localparam int DWELL_LEAD = 32;
  localparam int TOD_LATENCY = 2;
  localparam int SAMPLE_LATENCY = 14;
  localparam int OUTPUT_LATENCY = 1;
  localparam int LOOP_LATENCY = 7;
  localparam int FARROW_LATENCY = 8;

  // top level: ToD count, DPLL and plan
  localparam int TOD_COUNT_BITS = TOD_BITS + TOD_FRAC_BITS;
  localparam int ADJUST_BITS = 17;
  localparam int INCREMENT_BITS = 34;
  localparam int DPLL_PHASE_BITS = 15;
  localparam int PLAN_INDEX_BITS = 9;

endpackage
