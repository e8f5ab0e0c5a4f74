// Loop comparator against its own stamp payload
module loop_compare_miter
  import bae_pkg::*;
#(
  parameter int LEMMA = 0,
  parameter int CASE = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [NUM_CHANNELS-1:0]                   stamp_valid,
  input  logic [NUM_CHANNELS-1:0][2:0]              first_stamp_beam,
  input  logic [NUM_CHANNELS-1:0][STAMP_BITS-1:0]   first_stamp_time,
  input  logic [NUM_CHANNELS-1:0][RESIDUE_BITS-1:0] first_stamp_phase,
  input  logic [NUM_CHANNELS-1:0][2:0]              second_stamp_beam,
  input  logic [NUM_CHANNELS-1:0][STAMP_BITS-1:0]   second_stamp_time,
  input  logic [NUM_CHANNELS-1:0][RESIDUE_BITS-1:0] second_stamp_phase,
  input  logic [NUM_CHANNELS-1:0]                   start_write,
  input  logic [STAMP_BITS-1:0]                     start_time,
  input  logic [NUM_BEAMS-1:0][PERIOD_BITS-1:0]     period_table,
  input  logic                                      reduce_start,
  input  logic [4:0]                                reduce_beam,
  input  logic [TARGET_BITS-1:0]                    reduce_target,
  input  logic [PERIOD_BITS-1:0]                    reduce_period,
  input  logic                                      loop_enable,
  input  logic [GAIN_BITS-1:0]                      kp,
  input  logic [GAIN_BITS:0]                        gain_sum,
  input  logic [GAIN_BITS+2:0]                      gain_triple,
  input  logic [GAIN_BITS+2:0]                      kp_triple,
  input  logic [CORR_BITS-2:0]                      corr_limit
);

  logic                                  started = 1'b0;
  logic [NUM_CHANNELS-1:0]               first_corr_valid;
  logic [NUM_CHANNELS-1:0][2:0]          first_corr_beam;
  logic [NUM_CHANNELS-1:0][CORR_BITS-1:0] first_corr_rate;
  logic [NUM_BEAMS-1:0][ERROR_BITS-1:0]  first_error_table;
  logic [NUM_CHANNELS-1:0]               second_corr_valid;
  logic [NUM_CHANNELS-1:0][2:0]          second_corr_beam;
  logic [NUM_CHANNELS-1:0][CORR_BITS-1:0] second_corr_rate;
  logic [NUM_BEAMS-1:0][ERROR_BITS-1:0]  second_error_table;

  // two copies in function mode, apart only in the stamp payload
  loop_compare u_first (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .stamp_valid   (stamp_valid),
    .stamp_beam    (first_stamp_beam),
    .stamp_time    (first_stamp_time),
    .stamp_phase   (first_stamp_phase),
    .corr_valid    (first_corr_valid),
    .corr_beam     (first_corr_beam),
    .corr_rate     (first_corr_rate),
    .start_write   (start_write),
    .start_time    (start_time),
    .period_table  (period_table),
    .reduce_start  (reduce_start),
    .reduce_beam   (reduce_beam),
    .reduce_target (reduce_target),
    .reduce_period (reduce_period),
    .loop_enable   (loop_enable),
    .kp            (kp),
    .gain_sum      (gain_sum),
    .gain_triple   (gain_triple),
    .kp_triple     (kp_triple),
    .corr_limit    (corr_limit),
    .error_table   (first_error_table)
  );

  loop_compare u_second (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .stamp_valid   (stamp_valid),
    .stamp_beam    (second_stamp_beam),
    .stamp_time    (second_stamp_time),
    .stamp_phase   (second_stamp_phase),
    .corr_valid    (second_corr_valid),
    .corr_beam     (second_corr_beam),
    .corr_rate     (second_corr_rate),
    .start_write   (start_write),
    .start_time    (start_time),
    .period_table  (period_table),
    .reduce_start  (reduce_start),
    .reduce_beam   (reduce_beam),
    .reduce_target (reduce_target),
    .reduce_period (reduce_period),
    .loop_enable   (loop_enable),
    .kp            (kp),
    .gain_sum      (gain_sum),
    .gain_triple   (gain_triple),
    .kp_triple     (kp_triple),
    .corr_limit    (corr_limit),
    .error_table   (second_error_table)
  );

  // start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  formal_assume reset_first (.holds (started | !rst_n));

  // same payload while a stamp is valid
  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_stamp
    formal_assume payload_equal (
      .holds (!stamp_valid[n] |
              (first_stamp_beam[n] == second_stamp_beam[n]) &
              (first_stamp_time[n] == second_stamp_time[n]) &
              (first_stamp_phase[n] == second_stamp_phase[n]))
    );
  end

  // Lemmas: the tables and valids, then the offset, product, error (with the
  // lane's error rows), gain and correction stages of each lane.
  localparam int LEMMAS = 1 + 5 * NUM_CHANNELS;
  localparam int OFFSET = 1;
  localparam int PRODUCT = 1 + NUM_CHANNELS;
  localparam int ERROR = 1 + 2 * NUM_CHANNELS;
  localparam int GAIN = 1 + 3 * NUM_CHANNELS;
  localparam int CORRECTION = 1 + 4 * NUM_CHANNELS;

  logic [LEMMAS-1:0]       holds;
  logic [LEMMAS-1:0]       held = '1;
  logic [2:0]              unit_same;
  logic [NUM_BEAMS-1:0]    modulo_same;
  logic [NUM_CHANNELS-1:0] lane_same;
  logic [NUM_CHANNELS-1:0] offset_same;
  logic [NUM_CHANNELS-1:0] product_same;
  logic [NUM_CHANNELS-1:0] error_same;
  logic [NUM_CHANNELS-1:0] gain_same;
  logic [NUM_CHANNELS-1:0] correction_same;

  // reducers and D mod Ts table, which the payload never reaches
  for (genvar u = 0; u < 3; u++) begin : g_unit
    assign unit_same[u] = (u_first.g_unit[u].count == u_second.g_unit[u].count) &
                          (u_first.g_unit[u].beam == u_second.g_unit[u].beam) &
                          (u_first.g_unit[u].dividend == u_second.g_unit[u].dividend) &
                          (u_first.g_unit[u].divisor == u_second.g_unit[u].divisor) &
                          (u_first.g_unit[u].remainder == u_second.g_unit[u].remainder);
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_modulo
    assign modulo_same[b] = (u_first.g_modulo[b].row == u_second.g_modulo[b].row);
  end

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_lane

    // start row, valids and receive register
    assign lane_same[n] = (u_first.g_start[n].row == u_second.g_start[n].row) &
                          (u_first.g_lane[n].receive_valid == u_second.g_lane[n].receive_valid) &
                          (u_first.g_lane[n].offset_valid == u_second.g_lane[n].offset_valid) &
                          (u_first.g_lane[n].error_send == u_second.g_lane[n].error_send) &
                          (u_first.g_lane[n].gain_valid == u_second.g_lane[n].gain_valid) &
                          (first_corr_valid[n] == second_corr_valid[n]) &
                          (!u_first.g_lane[n].receive_valid |
                           (u_first.g_lane[n].receive_beam == u_second.g_lane[n].receive_beam) &
                           (u_first.g_lane[n].receive_select == u_second.g_lane[n].receive_select) &
                           (u_first.g_lane[n].receive_time == u_second.g_lane[n].receive_time) &
                           (u_first.g_lane[n].receive_phase == u_second.g_lane[n].receive_phase));

    // each later stage while valid
    assign offset_same[n] = !u_first.g_lane[n].offset_valid |
                            (u_first.g_lane[n].offset_beam == u_second.g_lane[n].offset_beam) &
                            (u_first.g_lane[n].offset_period == u_second.g_lane[n].offset_period) &
                            (u_first.g_lane[n].offset == u_second.g_lane[n].offset);

    assign product_same[n] = !u_first.g_lane[n].offset_valid |
                             (u_first.g_lane[n].offset_product == u_second.g_lane[n].offset_product);

    assign error_same[n] = (first_error_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS] ==
                            second_error_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS]) &
                           (!u_first.g_lane[n].error_send |
                            (u_first.g_lane[n].error_beam == u_second.g_lane[n].error_beam) &
                            (u_first.g_lane[n].error_now == u_second.g_lane[n].error_now) &
                            (u_first.g_lane[n].error_previous == u_second.g_lane[n].error_previous));

    assign gain_same[n] = !u_first.g_lane[n].gain_valid |
                          (u_first.g_lane[n].gain_beam == u_second.g_lane[n].gain_beam) &
                          (u_first.g_lane[n].gain_sum_bits == u_second.g_lane[n].gain_sum_bits) &
                          (u_first.g_lane[n].gain_carry_bits == u_second.g_lane[n].gain_carry_bits);

    assign correction_same[n] = !first_corr_valid[n] |
                                (first_corr_beam[n] == second_corr_beam[n]) &
                                (first_corr_rate[n] == second_corr_rate[n]);

  end

  assign holds[0] = (u_first.next_unit == u_second.next_unit) & (&unit_same) & (&modulo_same) &
                    (&lane_same);
  assign holds[OFFSET +: NUM_CHANNELS] = offset_same;
  assign holds[PRODUCT +: NUM_CHANNELS] = product_same;
  assign holds[ERROR +: NUM_CHANNELS] = error_same;
  assign holds[GAIN +: NUM_CHANNELS] = gain_same;
  assign holds[CORRECTION +: NUM_CHANNELS] = correction_same;

  // keep each lemma of the cycle before
  always_ff @(posedge clk) begin
    held <= holds;
  end

  // Prove lemma LEMMA, taking the others as held in the cycle before. Every
  // lemma then follows from all of them one cycle earlier, so the tasks
  // together are one induction over all lemmas, split to keep each solver
  // call to one pipeline stage.
  for (genvar k = 0; k < LEMMAS; k++) begin : g_lemma
    if (k == LEMMA) begin : g_prove
      formal_assert lemma (.holds (holds[k]));
    end else begin : g_take
      formal_assume lemma (.holds (held[k]));
    end
  end

  // Split a product lemma on its lane's receive valid (CASE 1 low, 2 high).
  // The multiplier compared with its copy under an equality that holds only
  // while valid is out of the solver's reach, and the high case makes that
  // equality unconditional. Either case restricts the cycle after the
  // lemma's own only through stamp inputs, which the product does not read.
  if (CASE != 0) begin : g_case
    localparam int LANE = LEMMA - PRODUCT;

    if (CASE == 1) begin : g_idle
      formal_assume receive_low (.holds (!u_first.g_lane[LANE].receive_valid));
    end else begin : g_busy
      formal_assume receive_high (
        .holds (u_first.g_lane[LANE].receive_valid &
                (u_first.g_lane[LANE].receive_select == u_second.g_lane[LANE].receive_select) &
                (u_first.g_lane[LANE].receive_phase == u_second.g_lane[LANE].receive_phase))
      );
    end
  end

endmodule
