// Beam loop comparator
module loop_compare
  import bae_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_mode,

  // stamps from the partitions
  input  logic [NUM_CHANNELS-1:0]                        stamp_valid,
  input  logic [NUM_CHANNELS-1:0][2:0]                   stamp_beam,
  input  logic [NUM_CHANNELS-1:0][STAMP_BITS-1:0]        stamp_time,
  input  logic [NUM_CHANNELS-1:0][RESIDUE_BITS-1:0]      stamp_phase,

  // corrections to the partitions
  output logic [NUM_CHANNELS-1:0]                        corr_valid,
  output logic [NUM_CHANNELS-1:0][2:0]                   corr_beam,
  output logic [NUM_CHANNELS-1:0][CORR_BITS-1:0]         corr_rate,

  // dwell starts from the sequencer
  input  logic [NUM_CHANNELS-1:0]                        start_write,
  input  logic [STAMP_BITS-1:0]                          start_time,

  // beam tables and loop settings
  input  logic [NUM_BEAMS-1:0][PERIOD_BITS-1:0]          period_table,
  input  logic                                           reduce_start,
  input  logic [4:0]                                     reduce_beam,
  input  logic [TARGET_BITS-1:0]                         reduce_target,
  input  logic [PERIOD_BITS-1:0]                         reduce_period,
  input  logic                                           loop_enable,
  input  logic [GAIN_BITS-1:0]                           kp,
  input  logic [GAIN_BITS:0]                             gain_sum,
  input  logic [GAIN_BITS+2:0]                           gain_triple,
  input  logic [GAIN_BITS+2:0]                           kp_triple,
  input  logic [CORR_BITS-2:0]                           corr_limit,
  output logic [NUM_BEAMS-1:0][ERROR_BITS-1:0]           error_table
);

  // Three serial reducers take D mod Ts in turns. A reduction occupies its unit
  // for 23 cycles, and table writes come at least 8 cycles apart, so a unit is
  // always free when its turn comes.
  localparam int UNITS = 3;
  localparam int DIVIDEND_BITS = TARGET_BITS - 1;
  localparam int COUNT_BITS = $clog2(TARGET_BITS);
  localparam int PRODUCT_BITS = RESIDUE_BITS + PERIOD_BITS;
  localparam int REFERENCE_BITS = STAMP_BITS + 4;
  localparam int BOUND_BITS = PERIOD_BITS + 4;
  localparam int SUM_BITS = GAIN_BITS + ERROR_BITS + 2;
  localparam int NEAR_BITS = BOUND_BITS + 1;
  localparam int HIGH_BITS = REFERENCE_BITS - BOUND_BITS + 1;
  localparam int WORD_BITS = 40;

  typedef logic [WORD_BITS-1:0] word_t;

  // carry row of a 3:2 compressor, one place up
  function automatic word_t carry_row(word_t first, word_t second, word_t third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [NUM_BEAMS-1:0][PERIOD_BITS-1:0]        modulo_table;
  logic [NUM_CHANNELS-1:0][STAMP_BITS-1:0]      start_channel;

  logic [$clog2(UNITS)-1:0]                     next_unit;
  logic [UNITS-1:0][4:0]                        unit_beam;
  logic [UNITS-1:0][PERIOD_BITS-1:0]            unit_next;
  logic [UNITS-1:0]                             unit_last;
  logic                                         modulo_write;
  logic [4:0]                                   modulo_beam;
  logic [PERIOD_BITS-1:0]                       modulo_value;

  // Keep the start S per channel. A stamp always belongs to its channel's
  // latest dwell, so this equals the start of the beam's latest dwell.
  // Every row gate below is open during the core reset, so that a simulator
  // that acts on reset edges alone still clears rows whose reset starts low.
  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_start

    logic                  row_clk;
    logic [STAMP_BITS-1:0] row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | start_write[n]),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= start_time;
      end
    end

    assign start_channel[n] = row;

  end

  // hand each table write to the next reducer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_unit <= '0;
    end else if (reduce_start) begin
      next_unit <= (next_unit == $bits(next_unit)'(UNITS - 1)) ? '0 : next_unit + 1'b1;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit

    logic [COUNT_BITS-1:0]    count;
    logic [4:0]               beam;
    logic [DIVIDEND_BITS-1:0] dividend;
    logic [PERIOD_BITS-1:0]   divisor;
    logic [PERIOD_BITS-1:0]   remainder;
    logic [PERIOD_BITS:0]     partial;
    logic [PERIOD_BITS:0]     trial;

    // restoring step: shift in the next dividend bit, subtract when it fits
    assign partial = {remainder, dividend[DIVIDEND_BITS-1]};
    assign trial = partial - {1'b0, divisor};
    assign unit_next[u] = trial[PERIOD_BITS] ? partial[PERIOD_BITS-1:0] : trial[PERIOD_BITS-1:0];
    assign unit_last[u] = count == COUNT_BITS'(1);
    assign unit_beam[u] = beam;

    // The first step is done at the load: the top bit stays unless Ts is 1.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        beam <= '0;
        dividend <= '0;
        divisor <= '0;
        remainder <= '0;
      end else if (reduce_start & (next_unit == u)) begin
        count <= COUNT_BITS'(DIVIDEND_BITS);
        beam <= reduce_beam;
        dividend <= reduce_target[DIVIDEND_BITS-1:0];
        divisor <= reduce_period;
        remainder <= PERIOD_BITS'(reduce_target[TARGET_BITS-1] & (reduce_period != PERIOD_BITS'(1)));
      end else if (count != '0) begin
        count <= count - 1'b1;
        dividend <= dividend << 1;
        remainder <= unit_next[u];
      end
    end

    // check that the turn never falls on a busy unit
    unit_free: assert property (
      @(posedge clk) disable iff (!rst_n) reduce_start & (next_unit == u) |-> count == '0
    );

  end

  // write back the reducer that finishes, at most one per cycle
  always_comb begin
    modulo_write = 1'b0;
    modulo_beam = '0;
    modulo_value = '0;
    for (int u = 0; u < UNITS; u++) begin
      modulo_write = modulo_write | unit_last[u];
      modulo_beam = modulo_beam | (unit_beam[u] & {5{unit_last[u]}});
      modulo_value = modulo_value | (unit_next[u] & {PERIOD_BITS{unit_last[u]}});
    end
  end

  // Each table row has its own clock gate in place of a load enable.
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_modulo

    logic                   row_clk;
    logic [PERIOD_BITS-1:0] row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (modulo_write & (modulo_beam == 5'(b)))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= modulo_value;
      end
    end

    assign modulo_table[b] = row;

  end

  // four lanes, one per channel
  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_lane

    logic                                receive_valid;
    logic [2:0]                          receive_beam;
    logic [CHANNEL_BEAMS-1:0]            receive_select;
    logic [STAMP_BITS-1:0]               receive_time;
    logic [RESIDUE_BITS-1:0]             receive_phase;
    logic [CHANNEL_BEAMS-1:0][PERIOD_BITS-1:0] lane_periods;
    logic [CHANNEL_BEAMS-1:0][PERIOD_BITS-1:0] lane_modulos;
    logic [PERIOD_BITS-1:0]              lane_period;
    logic [PERIOD_BITS-1:0]              lane_modulo;
    word_t                               reference_row;
    word_t                               reference_carry;
    logic [REFERENCE_BITS:0]             reference;

    logic                                offset_valid;
    logic [2:0]                          offset_beam;
    logic [PERIOD_BITS-1:0]              offset_period;
    logic [PERIOD_BITS-1:0]              offset_product;
    logic [REFERENCE_BITS-1:0]           offset;
    logic [PERIOD_BITS-2:0]              half;
    logic [BOUND_BITS-1:0]               near_sum;
    logic [HIGH_BITS-1:0]                offset_high;
    logic                                near_fits;
    logic                                difference_sign;
    word_t [5:0]                         bound_row;
    word_t [5:0]                         bound_carry;
    logic [5:0]                          bound_sign;
    logic [5:0]                          above;
    logic [4:0][ERROR_BITS-1:0]          wrap_extra;
    logic [4:0][ERROR_BITS-1:0]          wrapped;
    logic [ERROR_BITS:0]                 below_half;
    logic [ERROR_BITS:0]                 below_upper;
    logic signed [ERROR_BITS-1:0]        error;

    logic                                error_send;
    logic [2:0]                          error_beam;
    logic signed [ERROR_BITS-1:0]        error_now;
    logic signed [ERROR_BITS-1:0]        error_previous;
    logic [CHANNEL_BEAMS-1:0][ERROR_BITS-1:0] lane_errors;

    logic [SUM_BITS-1:0]                 product_sum_bits;
    logic [SUM_BITS-1:0]                 product_carry_bits;
    logic                                gain_valid;
    logic [2:0]                          gain_beam;
    logic [SUM_BITS-1:0]                 gain_sum_bits;
    logic [SUM_BITS-1:0]                 gain_carry_bits;
    logic [SUM_BITS:0]                   gain_result;
    word_t                               over_row;
    word_t                               over_carry;
    logic [SUM_BITS:0]                   over_sum;
    word_t                               under_row;
    word_t                               under_carry;
    logic [SUM_BITS:0]                   under_sum;
    logic                                over_limit;
    logic                                under_limit;
    logic                                lane_corr_valid;
    logic [2:0]                          lane_corr_beam;
    logic [CORR_BITS-1:0]                lane_corr_rate;

    // Receive register. The beam is also kept one-hot, so that the table
    // reads below are a plain AND-OR with no decoder on the select.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        receive_valid <= 1'b0;
        receive_beam <= '0;
        receive_select <= CHANNEL_BEAMS'(1);
        receive_time <= '0;
        receive_phase <= '0;
      end else begin
        receive_valid <= stamp_valid[n];
        receive_beam <= stamp_beam[n];
        receive_select <= CHANNEL_BEAMS'(1) << stamp_beam[n];
        receive_time <= stamp_time[n];
        receive_phase <= stamp_phase[n];
      end
    end

    // read the beam's Ts and D mod Ts
    assign lane_periods = period_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS];
    assign lane_modulos = modulo_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS];

    always_comb begin
      lane_period = '0;
      lane_modulo = '0;
      for (int b = 0; b < CHANNEL_BEAMS; b++) begin
        lane_period = lane_period | (lane_periods[b] & {PERIOD_BITS{receive_select[b]}});
        lane_modulo = lane_modulo | (lane_modulos[b] & {PERIOD_BITS{receive_select[b]}});
      end
    end

    // stamp in 1/16 ns less 256 S and D mod Ts, as one three-row sum
    assign reference_row = word_t'({receive_time, 4'd0}) ^ ~word_t'({start_channel[n][STAMP_BITS-5:0], 8'd0}) ^ ~word_t'(lane_modulo);
    assign reference_carry = carry_row(word_t'({receive_time, 4'd0}), ~word_t'({start_channel[n][STAMP_BITS-5:0], 8'd0}), ~word_t'(lane_modulo)) | word_t'(1);

    prefix_adder #(
      .WIDTH (REFERENCE_BITS)
    ) u_reference (
      .a        (reference_row[REFERENCE_BITS-1:0]),
      .b        (reference_carry[REFERENCE_BITS-1:0]),
      .carry_in (1'b1),
      .sum      (reference)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_valid <= 1'b0;
        offset_beam <= '0;
        offset_period <= '0;
        offset_product <= '0;
        offset <= '0;
      end else begin
        offset_valid <= receive_valid;
        offset_beam <= receive_beam;
        offset_period <= lane_period;
        offset_product <= PERIOD_BITS'((PRODUCT_BITS'(receive_phase) * PRODUCT_BITS'(lane_period)) >> RESIDUE_BITS);
        offset <= reference[REFERENCE_BITS-1:0];
      end
    end

    // low bits of the error d, the offset less the product
    assign half = offset_period[PERIOD_BITS-1:1];
    assign offset_high = offset[REFERENCE_BITS-1:BOUND_BITS-1];

    prefix_adder #(
      .WIDTH (BOUND_BITS - 1)
    ) u_near (
      .a        (offset[BOUND_BITS-2:0]),
      .b        (~(BOUND_BITS - 1)'(offset_product)),
      .carry_in (1'b1),
      .sum      (near_sum)
    );

    // The bits of d from BOUND_BITS-1 up are the offset's less the borrow of
    // the low bits, so whether d fits the bounds' width and its sign come from
    // that borrow alone.
    assign near_fits = near_sum[BOUND_BITS-1] ? (offset_high == '0) | (offset_high == '1)
                                              : (offset_high == '0) | (offset_high == HIGH_BITS'(1));
    assign difference_sign = offset_high[HIGH_BITS-1] ^ (~near_sum[BOUND_BITS-1] & (offset_high[HIGH_BITS-2:0] == '0));

    // Compare d + h against k Ts for k = -2 to 3, which is d against the
    // bounds k Ts - h. Each test is the sign of one sum of compressed rows.
    always_comb begin
      word_t period_word;
      word_t centered_row;
      word_t centered_carry;
      period_word = word_t'(offset_period);
      centered_row = word_t'(offset) ^ ~word_t'(offset_product) ^ word_t'(half);
      centered_carry = carry_row(word_t'(offset), ~word_t'(offset_product), word_t'(half)) | word_t'(1);
      bound_row[0] = centered_row ^ centered_carry ^ (period_word << 1);
      bound_carry[0] = carry_row(centered_row, centered_carry, period_word << 1);
      bound_row[1] = centered_row ^ centered_carry ^ period_word;
      bound_carry[1] = carry_row(centered_row, centered_carry, period_word);
      bound_row[2] = centered_row;
      bound_carry[2] = centered_carry;
      bound_row[3] = centered_row ^ centered_carry ^ ~period_word;
      bound_carry[3] = carry_row(centered_row, centered_carry, ~period_word) | word_t'(1);
      bound_row[4] = centered_row ^ centered_carry ^ ~(period_word << 1);
      bound_carry[4] = carry_row(centered_row, centered_carry, ~(period_word << 1)) | word_t'(1);
      bound_row[5] = bound_row[3] ^ bound_carry[3] ^ ~(period_word << 1);
      bound_carry[5] = carry_row(bound_row[3], bound_carry[3], ~(period_word << 1)) | word_t'(1);
    end

    for (genvar j = 0; j < 6; j++) begin : g_bound

      logic [NEAR_BITS:0] bound_sum;

      prefix_adder #(
        .WIDTH (NEAR_BITS)
      ) u_bound (
        .a        (bound_row[j][NEAR_BITS-1:0]),
        .b        (bound_carry[j][NEAR_BITS-1:0]),
        .carry_in (1'b0),
        .sum      (bound_sum)
      );

      assign bound_sign[j] = bound_sum[NEAR_BITS-1];
      assign above[j] = near_fits ? ~bound_sign[j] : ~difference_sign;

    end

    // low bits of d + m Ts for m = 2 to -2, which wait on the compares
    always_comb begin
      logic [ERROR_BITS-1:0] period;
      period = ERROR_BITS'(offset_period);
      wrap_extra = {~(period << 1), ~period, ERROR_BITS'(0), period, period << 1};
    end

    for (genvar m = 0; m < 5; m++) begin : g_wrap

      logic [ERROR_BITS:0] wrap_sum;

      if (m == 2) begin : g_low
        assign wrap_sum = near_sum[ERROR_BITS:0];
      end else begin : g_add
        prefix_adder #(
          .WIDTH (ERROR_BITS)
        ) u_wrap (
          .a        (near_sum[ERROR_BITS-1:0]),
          .b        (wrap_extra[m]),
          .carry_in (m > 2),
          .sum      (wrap_sum)
        );
      end

      assign wrapped[m] = wrap_sum[ERROR_BITS-1:0];

    end

    // clamp values -h and Ts - h - 1
    prefix_adder #(
      .WIDTH (ERROR_BITS)
    ) u_below_half (
      .a        (~ERROR_BITS'(half)),
      .b        ('0),
      .carry_in (1'b1),
      .sum      (below_half)
    );

    prefix_adder #(
      .WIDTH (ERROR_BITS)
    ) u_below_upper (
      .a        (ERROR_BITS'(offset_period)),
      .b        (~ERROR_BITS'(half)),
      .carry_in (1'b0),
      .sum      (below_upper)
    );

    // wrap d by k Ts into [-h, Ts - h), or clamp when no k in -2 to 2 fits
    always_comb begin
      if (offset_period == '0) begin
        error = '0;
      end else if (!(above[0] & above[1] & above[2])) begin
        if (!above[0]) begin
          error = $signed(below_half[ERROR_BITS-1:0]);
        end else if (!above[1]) begin
          error = $signed(wrapped[0]);
        end else begin
          error = $signed(wrapped[1]);
        end
      end else if (!above[3]) begin
        error = $signed(wrapped[2]);
      end else if (!above[4]) begin
        error = $signed(wrapped[3]);
      end else if (!above[5]) begin
        error = $signed(wrapped[4]);
      end else begin
        error = $signed(below_upper[ERROR_BITS-1:0]);
      end
    end

    // wrapped error and the beam's previous one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_send <= 1'b0;
        error_beam <= '0;
        error_now <= '0;
        error_previous <= '0;
      end else begin
        error_send <= offset_valid & (offset_period != '0);
        error_beam <= offset_beam;
        error_now <= error;
        error_previous <= lane_errors[offset_beam];
      end
    end

    // keep e as LOOP_ERROR and the next e_prev
    for (genvar b = 0; b < CHANNEL_BEAMS; b++) begin : g_error

      logic                  row_clk;
      logic [ERROR_BITS-1:0] row;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (offset_valid & (offset_beam == 3'(b)))),
        .test_enable (test_mode),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          row <= '0;
        end else begin
          row <= error;
        end
      end

      assign lane_errors[b] = row;

    end

    assign error_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS] = lane_errors;

    // Gain products KP (e - e_prev) + KI e, taken as (KP + KI) e - KP e_prev,
    // are kept in carry-save form, and the next stage adds the two rows.
    product_sum #(
      .GAIN_WIDTH    (GAIN_BITS + 1),
      .OPERAND_WIDTH (ERROR_BITS),
      .SUM_WIDTH     (SUM_BITS),
      .SUBTRACT      (1'b1)
    ) u_gain (
      .first_gain     (gain_sum),
      .first_triple   (gain_triple),
      .first_operand  (error_now),
      .second_gain    ({1'b0, kp}),
      .second_triple  (kp_triple),
      .second_operand (error_previous),
      .sum            (product_sum_bits),
      .carry          (product_carry_bits)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_valid <= 1'b0;
        gain_beam <= '0;
        gain_sum_bits <= '0;
        gain_carry_bits <= '0;
      end else begin
        gain_valid <= error_send;
        gain_beam <= error_beam;
        gain_sum_bits <= product_sum_bits;
        gain_carry_bits <= product_carry_bits;
      end
    end

    // Sum the rows, and test the clamp bounds beside the sum: the shifted sum
    // exceeds the limit L when the sum is at least (L + 1) 2^16, and lies
    // below -L when it is below -L 2^16. Each bound's sign bit comes from a
    // sum of the two rows and the bound, and holds only for a sum of the
    // matching sign, so the sum's own sign is taken with it.
    prefix_adder #(
      .WIDTH (SUM_BITS)
    ) u_total (
      .a        (gain_sum_bits),
      .b        (gain_carry_bits),
      .carry_in (1'b0),
      .sum      (gain_result)
    );

    assign over_row = word_t'(gain_sum_bits) ^ word_t'(gain_carry_bits) ^ (~word_t'(corr_limit) << GAIN_SHIFT);
    assign over_carry = carry_row(word_t'(gain_sum_bits), word_t'(gain_carry_bits), ~word_t'(corr_limit) << GAIN_SHIFT);
    assign under_row = word_t'(gain_sum_bits) ^ word_t'(gain_carry_bits) ^ (word_t'(corr_limit) << GAIN_SHIFT);
    assign under_carry = carry_row(word_t'(gain_sum_bits), word_t'(gain_carry_bits), word_t'(corr_limit) << GAIN_SHIFT);

    prefix_adder #(
      .WIDTH (SUM_BITS)
    ) u_over (
      .a        (over_row[SUM_BITS-1:0]),
      .b        (over_carry[SUM_BITS-1:0]),
      .carry_in (1'b0),
      .sum      (over_sum)
    );

    prefix_adder #(
      .WIDTH (SUM_BITS)
    ) u_under (
      .a        (under_row[SUM_BITS-1:0]),
      .b        (under_carry[SUM_BITS-1:0]),
      .carry_in (1'b0),
      .sum      (under_sum)
    );

    assign over_limit = ~gain_result[SUM_BITS-1] & ~over_sum[SUM_BITS-1];
    assign under_limit = gain_result[SUM_BITS-1] & under_sum[SUM_BITS-1];

    // saturated correction register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_corr_valid <= 1'b0;
        lane_corr_beam <= '0;
        lane_corr_rate <= '0;
      end else begin
        lane_corr_valid <= gain_valid & loop_enable;
        lane_corr_beam <= gain_beam;
        if (over_limit) begin
          lane_corr_rate <= {1'b0, corr_limit};
        end else if (under_limit) begin
          lane_corr_rate <= -{1'b0, corr_limit};
        end else begin
          lane_corr_rate <= gain_result[GAIN_SHIFT +: CORR_BITS];
        end
      end
    end

    assign corr_valid[n] = lane_corr_valid;
    assign corr_beam[n] = lane_corr_beam;
    assign corr_rate[n] = lane_corr_rate;

  end

endmodule
