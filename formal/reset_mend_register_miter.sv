// Register file against the frozen register file
module reset_mend_register_miter
  import bae_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  request,
  input  logic                                  request_write,
  input  logic [15:0]                           request_address,
  input  logic [31:0]                           request_data,
  input  logic                                  request_strobe_ok,
  input  logic [NUM_CHANNELS-1:0]               reg_ready,
  input  logic [NUM_CHANNELS-1:0][31:0]         reg_rdata,
  input  logic [TOD_BITS-1:0]                   tod,
  input  logic signed [DPLL_PHASE_BITS-1:0]     dpll_phase,
  input  logic signed [ADJUST_BITS-1:0]         dpll_adjust,
  input  logic                                  dpll_locked,
  input  logic [9:0]                            shadow_length,
  input  logic [31:0]                           shadow_period,
  input  logic [TOD_BITS-1:0]                   epoch,
  input  logic                                  running,
  input  logic                                  swap_pending,
  input  logic                                  active_bank,
  input  logic [31:0]                           window_data,
  input  logic [15:0]                           late_count,
  input  logic [NUM_BEAMS-1:0][ERROR_BITS-1:0]  error_table
);

  // One side's outputs other than the response, in port order
  typedef struct packed {
    logic                                 reg_valid;
    logic                                 reg_write;
    logic [9:0]                           reg_addr;
    logic [31:0]                          reg_wdata;
    logic [31:0]                          tod_step;
    logic                                 tod_load;
    logic [TOD_BITS-1:0]                  tod_load_time;
    logic                                 dpll_enable;
    logic [GAIN_BITS-1:0]                 dpll_kp;
    logic [GAIN_BITS-1:0]                 dpll_ki;
    logic [31:0]                          write_data;
    logic                                 control_write;
    logic                                 length_write;
    logic                                 period_write;
    logic                                 epoch_low_write;
    logic                                 epoch_high_write;
    logic                                 window_valid;
    logic                                 window_write;
    logic [PLAN_INDEX_BITS-1:0]           window_index;
    logic                                 window_upper;
    logic                                 late_clear;
    logic                                 loop_enable;
    logic [GAIN_BITS-1:0]                 loop_kp;
    logic [GAIN_BITS:0]                   loop_gain_sum;
    logic [GAIN_BITS+2:0]                 loop_gain_triple;
    logic [GAIN_BITS+2:0]                 loop_kp_triple;
    logic [CORR_BITS-2:0]                 corr_limit;
    logic [NUM_BEAMS-1:0][PERIOD_BITS-1:0] period_table;
    logic                                 reduce_start;
    logic [4:0]                           reduce_beam;
    logic [TARGET_BITS-1:0]               reduce_target;
    logic [PERIOD_BITS-1:0]               reduce_period;
  } core_outputs_t;

  logic          core_up;
  logic          frozen_request;
  logic          frozen_ready;
  logic          frozen_error;
  logic [31:0]   frozen_data;
  core_outputs_t frozen;
  logic [1:0]    settle;
  logic          settled_ready;
  logic [2:0]    error_delay;
  logic [2:0][31:0] data_delay;

  logic          mended_ready;
  logic          mended_error;
  logic [31:0]   mended_data;
  core_outputs_t mended;

  logic [1:0]    age = '0;
  logic          reset_last = 1'b0;
  logic          reset_before = 1'b0;
  logic          valid_last = 1'b0;
  logic          valid_before = 1'b0;

  // core reset state on clk, as the mended file has it
  sync_2ff u_core_state (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up)
  );

  // hold the request from the frozen file until the core is up
  assign frozen_request = request & core_up;

  register_file_frozen u_frozen (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .request           (frozen_request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe_ok (request_strobe_ok),
    .response_ready    (frozen_ready),
    .response_error    (frozen_error),
    .response_data     (frozen_data),
    .reg_valid         (frozen.reg_valid),
    .reg_write         (frozen.reg_write),
    .reg_addr          (frozen.reg_addr),
    .reg_wdata         (frozen.reg_wdata),
    .reg_ready         (reg_ready),
    .reg_rdata         (reg_rdata),
    .tod               (tod),
    .tod_step          (frozen.tod_step),
    .tod_load          (frozen.tod_load),
    .tod_load_time     (frozen.tod_load_time),
    .dpll_enable       (frozen.dpll_enable),
    .dpll_kp           (frozen.dpll_kp),
    .dpll_ki           (frozen.dpll_ki),
    .dpll_phase        (dpll_phase),
    .dpll_adjust       (dpll_adjust),
    .dpll_locked       (dpll_locked),
    .write_data        (frozen.write_data),
    .control_write     (frozen.control_write),
    .length_write      (frozen.length_write),
    .period_write      (frozen.period_write),
    .epoch_low_write   (frozen.epoch_low_write),
    .epoch_high_write  (frozen.epoch_high_write),
    .shadow_length     (shadow_length),
    .shadow_period     (shadow_period),
    .epoch             (epoch),
    .running           (running),
    .swap_pending      (swap_pending),
    .active_bank       (active_bank),
    .window_valid      (frozen.window_valid),
    .window_write      (frozen.window_write),
    .window_index      (frozen.window_index),
    .window_upper      (frozen.window_upper),
    .window_data       (window_data),
    .late_clear        (frozen.late_clear),
    .late_count        (late_count),
    .loop_enable       (frozen.loop_enable),
    .loop_kp           (frozen.loop_kp),
    .loop_gain_sum     (frozen.loop_gain_sum),
    .loop_gain_triple  (frozen.loop_gain_triple),
    .loop_kp_triple    (frozen.loop_kp_triple),
    .corr_limit        (frozen.corr_limit),
    .period_table      (frozen.period_table),
    .reduce_start      (frozen.reduce_start),
    .reduce_beam       (frozen.reduce_beam),
    .reduce_target     (frozen.reduce_target),
    .reduce_period     (frozen.reduce_period),
    .error_table       (error_table)
  );

  // delay the frozen response as the settle stage does
  always_ff @(posedge clk) begin
    if (!core_up | ~request) begin
      settle <= '0;
      settled_ready <= 1'b0;
    end else begin
      settle <= {settle[0], frozen_ready};
      settled_ready <= settle[1];
    end
    error_delay <= {error_delay[1:0], frozen_error};
    data_delay <= {data_delay[1:0], frozen_data};
  end

  register_file u_mended (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe_ok (request_strobe_ok),
    .response_ready    (mended_ready),
    .response_error    (mended_error),
    .response_data     (mended_data),
    .reg_valid         (mended.reg_valid),
    .reg_write         (mended.reg_write),
    .reg_addr          (mended.reg_addr),
    .reg_wdata         (mended.reg_wdata),
    .reg_ready         (reg_ready),
    .reg_rdata         (reg_rdata),
    .tod               (tod),
    .tod_step          (mended.tod_step),
    .tod_load          (mended.tod_load),
    .tod_load_time     (mended.tod_load_time),
    .dpll_enable       (mended.dpll_enable),
    .dpll_kp           (mended.dpll_kp),
    .dpll_ki           (mended.dpll_ki),
    .dpll_phase        (dpll_phase),
    .dpll_adjust       (dpll_adjust),
    .dpll_locked       (dpll_locked),
    .write_data        (mended.write_data),
    .control_write     (mended.control_write),
    .length_write      (mended.length_write),
    .period_write      (mended.period_write),
    .epoch_low_write   (mended.epoch_low_write),
    .epoch_high_write  (mended.epoch_high_write),
    .shadow_length     (shadow_length),
    .shadow_period     (shadow_period),
    .epoch             (epoch),
    .running           (running),
    .swap_pending      (swap_pending),
    .active_bank       (active_bank),
    .window_valid      (mended.window_valid),
    .window_write      (mended.window_write),
    .window_index      (mended.window_index),
    .window_upper      (mended.window_upper),
    .window_data       (window_data),
    .late_clear        (mended.late_clear),
    .late_count        (late_count),
    .loop_enable       (mended.loop_enable),
    .loop_kp           (mended.loop_kp),
    .loop_gain_sum     (mended.loop_gain_sum),
    .loop_gain_triple  (mended.loop_gain_triple),
    .loop_kp_triple    (mended.loop_kp_triple),
    .corr_limit        (mended.corr_limit),
    .period_table      (mended.period_table),
    .reduce_start      (mended.reduce_start),
    .reduce_beam       (mended.reduce_beam),
    .reduce_target     (mended.reduce_target),
    .reduce_period     (mended.reduce_period),
    .error_table       (error_table)
  );

  // count the first cycles and keep the last two of the reset and the bus request
  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
    reset_last <= rst_n;
    reset_before <= reset_last;
    valid_last <= mended.reg_valid;
    valid_before <= valid_last;
  end

  // start in a reset of two cycles
  formal_assume reset_first (.holds ((age >= 2'd2) | !rst_n));

  // Hold every core reset low for at least two clk edges, well inside its
  // minimum length, so that the synchronized state falls before release.
  formal_assume reset_length (.holds (!reset_before | reset_last | !rst_n));

  // a partition answers only the bus request two cycles before
  formal_assume answer_only_asked (.holds ((reg_ready == '0) | valid_before));

  // every output equal outside the response
  formal_assert outputs_equal (.holds (mended == frozen));

  // The response registers of the mended file have no reset, so they are
  // compared once the first reset has cleared them.
  formal_assert ready_delayed (.holds ((age != 2'd3) | (mended_ready == settled_ready)));

  formal_assert answer_delayed (
    .holds ((age != 2'd3) | !mended_ready |
            ((mended_error == error_delay[2]) & (mended_data == data_delay[2])))
  );

endmodule
