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
  localparam int SHIFTED_BITS = SUM_BITS - GAIN_SHIFT;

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
    logic [STAMP_BITS-1:0]               receive_time;
    logic [RESIDUE_BITS-1:0]             receive_phase;
    logic [CHANNEL_BEAMS-1:0][PERIOD_BITS-1:0] lane_periods;
    logic [CHANNEL_BEAMS-1:0][PERIOD_BITS-1:0] lane_modulos;
    logic [PERIOD_BITS-1:0]              lane_period;
    logic [PERIOD_BITS-1:0]              lane_modulo;

    logic                                offset_valid;
    logic [2:0]                          offset_beam;
    logic [PERIOD_BITS-1:0]              offset_period;
    logic [PERIOD_BITS-1:0]              offset_product;
    logic [REFERENCE_BITS-1:0]           offset;
    logic signed [REFERENCE_BITS-1:0]    difference;
    logic [PERIOD_BITS-2:0]              half;
    logic [PERIOD_BITS-1:0]              upper;
    logic signed [BOUND_BITS-1:0]        near;
    logic                                near_fits;
    logic [5:0]                          above;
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
    logic signed [SUM_BITS-1:0]          gain_total;
    logic signed [SHIFTED_BITS-1:0]      gain_shifted;
    logic signed [SHIFTED_BITS-1:0]      limit;
    logic                                lane_corr_valid;
    logic [2:0]                          lane_corr_beam;
    logic [CORR_BITS-1:0]                lane_corr_rate;

    // receive register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        receive_valid <= 1'b0;
        receive_beam <= '0;
        receive_time <= '0;
        receive_phase <= '0;
      end else begin
        receive_valid <= stamp_valid[n];
        receive_beam <= stamp_beam[n];
        receive_time <= stamp_time[n];
        receive_phase <= stamp_phase[n];
      end
    end

    // residue times Ts, and the stamp in 1/16 ns less the reference 256 S + (D mod Ts)
    assign lane_periods = period_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS];
    assign lane_modulos = modulo_table[CHANNEL_BEAMS*n +: CHANNEL_BEAMS];
    assign lane_period = lane_periods[receive_beam];
    assign lane_modulo = lane_modulos[receive_beam];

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
        offset <= {receive_time - {start_channel[n][STAMP_BITS-5:0], 4'd0}, 4'd0} - REFERENCE_BITS'(lane_modulo);
      end
    end

    // error d, and where it lies among the bounds k Ts - h
    assign difference = $signed(offset - REFERENCE_BITS'(offset_product));
    assign half = offset_period[PERIOD_BITS-1:1];
    assign upper = offset_period - PERIOD_BITS'(half);
    assign near = difference[BOUND_BITS-1:0];
    assign near_fits = (difference[REFERENCE_BITS-1:BOUND_BITS-1] == '0) | (difference[REFERENCE_BITS-1:BOUND_BITS-1] == '1);

    always_comb begin
      logic signed [BOUND_BITS-1:0] bound [6];
      bound[0] = -$signed(BOUND_BITS'({offset_period, 1'b0})) - $signed(BOUND_BITS'(half));
      bound[1] = -$signed(BOUND_BITS'(offset_period)) - $signed(BOUND_BITS'(half));
      bound[2] = -$signed(BOUND_BITS'(half));
      bound[3] = $signed(BOUND_BITS'(upper));
      bound[4] = $signed(BOUND_BITS'(offset_period)) + $signed(BOUND_BITS'(upper));
      bound[5] = $signed(BOUND_BITS'({offset_period, 1'b0})) + $signed(BOUND_BITS'(upper));
      for (int j = 0; j < 6; j++) begin
        above[j] = near_fits ? (near >= bound[j]) : ~difference[REFERENCE_BITS-1];
      end
    end

    // wrap d by k Ts into [-h, Ts - h), or clamp when no k in -2 to 2 fits
    always_comb begin
      logic [ERROR_BITS-1:0] low;
      logic [ERROR_BITS-1:0] period;
      low = difference[ERROR_BITS-1:0];
      period = ERROR_BITS'(offset_period);
      if (offset_period == '0) begin
        error = '0;
      end else if (!above[0]) begin
        error = -$signed(ERROR_BITS'(half));
      end else if (!above[1]) begin
        error = $signed(low + (period << 1));
      end else if (!above[2]) begin
        error = $signed(low + period);
      end else if (!above[3]) begin
        error = $signed(low);
      end else if (!above[4]) begin
        error = $signed(low - period);
      end else if (!above[5]) begin
        error = $signed(low - (period << 1));
      end else begin
        error = $signed(ERROR_BITS'(upper) - 1'b1);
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

    // saturated correction register
    assign gain_total = $signed(gain_sum_bits + gain_carry_bits);
    assign gain_shifted = SHIFTED_BITS'(gain_total >>> GAIN_SHIFT);
    assign limit = SHIFTED_BITS'($signed({1'b0, corr_limit}));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_corr_valid <= 1'b0;
        lane_corr_beam <= '0;
        lane_corr_rate <= '0;
      end else begin
        lane_corr_valid <= gain_valid & loop_enable;
        lane_corr_beam <= gain_beam;
        if (gain_shifted > limit) begin
          lane_corr_rate <= limit[CORR_BITS-1:0];
        end else if (gain_shifted < -limit) begin
          lane_corr_rate <= -limit[CORR_BITS-1:0];
        end else begin
          lane_corr_rate <= gain_shifted[CORR_BITS-1:0];
        end
      end
    end

    assign corr_valid[n] = lane_corr_valid;
    assign corr_beam[n] = lane_corr_beam;
    assign corr_rate[n] = lane_corr_rate;

  end

endmodule
