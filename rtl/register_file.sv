// Register file
module register_file
  import bae_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  // access forwarded by the AXI slave
  input  logic                                    request,
  input  logic                                    request_write,
  input  logic [15:0]                             request_address,
  input  logic [31:0]                             request_data,
  input  logic                                    request_strobe_ok,
  output logic                                    response_ready,
  output logic                                    response_error,
  output logic [31:0]                             response_data,

  // register bus to the partitions
  output logic                                    reg_valid,
  output logic                                    reg_write,
  output logic [9:0]                              reg_addr,
  output logic [31:0]                             reg_wdata,
  input  logic [NUM_CHANNELS-1:0]                 reg_ready,
  input  logic [NUM_CHANNELS-1:0][31:0]           reg_rdata,

  // time of day and DPLL
  input  logic [TOD_BITS-1:0]                     tod,
  output logic [31:0]                             tod_step,
  output logic                                    tod_load,
  output logic [TOD_BITS-1:0]                     tod_load_time,
  output logic                                    dpll_enable,
  output logic [GAIN_BITS-1:0]                    dpll_kp,
  output logic [GAIN_BITS-1:0]                    dpll_ki,
  input  logic signed [DPLL_PHASE_BITS-1:0]       dpll_phase,
  input  logic signed [ADJUST_BITS-1:0]           dpll_adjust,
  input  logic                                    dpll_locked,

  // plan
  output logic [31:0]                             write_data,
  output logic                                    control_write,
  output logic                                    length_write,
  output logic                                    period_write,
  output logic                                    epoch_low_write,
  output logic                                    epoch_high_write,
  input  logic [9:0]                              shadow_length,
  input  logic [31:0]                             shadow_period,
  input  logic [TOD_BITS-1:0]                     epoch,
  input  logic                                    running,
  input  logic                                    swap_pending,
  input  logic                                    active_bank,
  output logic                                    window_valid,
  output logic                                    window_write,
  output logic [PLAN_INDEX_BITS-1:0]              window_index,
  output logic                                    window_upper,
  input  logic [31:0]                             window_data,
  output logic                                    late_clear,
  input  logic [15:0]                             late_count,

  // beam loop
  output logic                                    loop_enable,
  output logic [GAIN_BITS-1:0]                    loop_kp,
  output logic [GAIN_BITS:0]                      loop_gain_sum,
  output logic [GAIN_BITS+2:0]                    loop_gain_triple,
  output logic [GAIN_BITS+2:0]                    loop_kp_triple,
  output logic [CORR_BITS-2:0]                    corr_limit,
  output logic [NUM_BEAMS-1:0][PERIOD_BITS-1:0]   period_table,
  output logic                                    reduce_start,
  output logic [4:0]                              reduce_beam,
  output logic [TARGET_BITS-1:0]                  reduce_target,
  output logic [PERIOD_BITS-1:0]                  reduce_period,
  input  logic [NUM_BEAMS-1:0][ERROR_BITS-1:0]    error_table
);

  // global register words
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_STATUS = 5'd1;
  localparam logic [4:0] WORD_PLAN_CONTROL = 5'd2;
  localparam logic [4:0] WORD_PLAN_LENGTH = 5'd3;
  localparam logic [4:0] WORD_PLAN_PERIOD = 5'd4;
  localparam logic [4:0] WORD_EPOCH_LO = 5'd5;
  localparam logic [4:0] WORD_EPOCH_HI = 5'd6;
  localparam logic [4:0] WORD_LATE_COUNT = 5'd7;
  localparam logic [4:0] WORD_TOD_LO = 5'd8;
  localparam logic [4:0] WORD_TOD_HI = 5'd9;
  localparam logic [4:0] WORD_TOD_STEP = 5'd10;
  localparam logic [4:0] WORD_DPLL_CONTROL = 5'd11;
  localparam logic [4:0] WORD_DPLL_GAINS = 5'd12;
  localparam logic [4:0] WORD_DPLL_PHASE = 5'd13;
  localparam logic [4:0] WORD_DPLL_ADJUST = 5'd14;
  localparam logic [4:0] WORD_LOOP_CONTROL = 5'd16;
  localparam logic [4:0] WORD_LOOP_GAINS = 5'd17;
  localparam logic [4:0] WORD_CORR_LIMIT = 5'd18;

  // beam tables
  localparam logic [1:0] TABLE_TARGET = 2'd0;
  localparam logic [1:0] TABLE_PERIOD = 2'd1;
  localparam logic [1:0] TABLE_ERROR = 2'd2;

  localparam logic [31:0] ID_VALUE = {16'hBAE0, 8'h01, 4'h0, 4'(INTERP_ORDER)};
  localparam logic [31:0] STEP_RESET = 32'h0855_5555;

  logic                                  core_up;
  logic                                  busy;
  logic                                  take;
  logic [4:0]                            request_word;
  logic [7:0]                            request_channel_word;
  logic                                  global_hit;
  logic                                  table_hit;
  logic                                  channel_hit;
  logic                                  plan_hit;
  logic                                  refused;
  logic                                  error;

  logic                                  access_valid;
  logic                                  access_write;
  logic [9:0]                            access_address;
  logic                                  access_global;
  logic                                  access_table;
  logic                                  access_channel;
  logic                                  access_plan;
  logic                                  access_error;
  logic [4:0]                            word;
  logic [1:0]                            table_select;
  logic                                  global_write;
  logic                                  table_write;

  logic [2:0]                            window_stage;
  logic                                  result_ready;
  logic [1:0]                            settle;
  logic                                  answer_valid;
  logic [31:0]                           answer_data;
  logic [31:0]                           answer_or;
  logic [31:0]                           local_data;

  logic [15:0]                           tod_high_write;
  logic [15:0]                           tod_high_read;
  logic [GAIN_BITS-1:0]                  loop_ki;
  logic [NUM_BEAMS-1:0][TARGET_BITS-1:0] target_table;
  logic [TARGET_BITS-1:0]                target_read;
  logic [PERIOD_BITS-1:0]                period_read;
  logic [ERROR_BITS-1:0]                 error_read;

  // core reset state on clk
  sync_2ff u_core_state (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up)
  );

  // decode the forwarded access as the core takes it
  assign take = request & ~busy & core_up;
  assign request_word = request_address[6:2];
  assign request_channel_word = request_address[9:2];
  assign global_hit = (request_address[15:7] == '0) & ((request_word <= WORD_DPLL_ADJUST) | ((request_word >= WORD_LOOP_CONTROL) & (request_word <= WORD_CORR_LIMIT)));
  assign table_hit = (request_address[15:9] == 7'b0000_010) & (request_address[8:7] != 2'b11);
  assign channel_hit = (request_address[15:12] == 4'h1) & ((request_channel_word < 8'h04) | ((request_channel_word >= 8'h08) & (request_channel_word < 8'h38)));
  assign plan_hit = request_address[15:12] == 4'h8;
  assign refused = request_write & swap_pending & (plan_hit | (global_hit & ((request_word == WORD_PLAN_LENGTH) | (request_word == WORD_PLAN_PERIOD))));
  assign error = ~(global_hit | table_hit | channel_hit | plan_hit) | (request_address[1:0] != 2'b00) | (request_write & ~request_strobe_ok) | refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      write_data <= '0;
      access_global <= 1'b0;
      access_table <= 1'b0;
      access_channel <= 1'b0;
      access_plan <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        access_write <= request_write;
        access_address <= request_address[11:2];
        write_data <= request_data;
        access_global <= global_hit & ~error;
        access_table <= table_hit & ~error;
        access_channel <= channel_hit & ~error;
        access_plan <= plan_hit & ~error;
        access_error <= error;
      end
    end
  end

  assign word = access_address[4:0];
  assign table_select = access_address[6:5];
  assign global_write = access_valid & access_write & access_global;
  assign table_write = access_valid & access_write & access_table;

  // strobes to the units
  assign control_write = global_write & (word == WORD_PLAN_CONTROL);
  assign length_write = global_write & (word == WORD_PLAN_LENGTH);
  assign period_write = global_write & (word == WORD_PLAN_PERIOD);
  assign epoch_low_write = global_write & (word == WORD_EPOCH_LO);
  assign epoch_high_write = global_write & (word == WORD_EPOCH_HI);
  assign late_clear = global_write & (word == WORD_LATE_COUNT);
  assign tod_load = global_write & (word == WORD_TOD_LO);
  assign tod_load_time = {tod_high_write, write_data};

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_step <= STEP_RESET;
      dpll_enable <= 1'b0;
      dpll_kp <= '0;
      dpll_ki <= '0;
      loop_enable <= 1'b0;
      loop_kp <= '0;
      loop_ki <= '0;
      loop_gain_sum <= '0;
      loop_gain_triple <= '0;
      loop_kp_triple <= '0;
      corr_limit <= '1;
    end else if (global_write) begin
      case (word)
        WORD_TOD_STEP: begin
          tod_step <= write_data;
        end
        WORD_DPLL_CONTROL: begin
          dpll_enable <= write_data[0];
        end
        WORD_DPLL_GAINS: begin
          dpll_kp <= write_data[31:16];
          dpll_ki <= write_data[15:0];
        end
        WORD_LOOP_CONTROL: begin
          loop_enable <= write_data[0];
        end
        WORD_LOOP_GAINS: begin
          loop_kp <= write_data[31:16];
          loop_ki <= write_data[15:0];
          loop_gain_sum <= write_data[31:16] + (GAIN_BITS+1)'(write_data[15:0]);
          loop_gain_triple <= 3 * ((GAIN_BITS+3)'(write_data[31:16]) + (GAIN_BITS+3)'(write_data[15:0]));
          loop_kp_triple <= 3 * (GAIN_BITS+3)'(write_data[31:16]);
        end
        WORD_CORR_LIMIT: begin
          corr_limit <= write_data[CORR_BITS-2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the ToD high half written for the next load apart from the one
  // copied by a TOD_LO read, so that a read between the two writes of a load
  // does not change the loaded value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_high_write <= '0;
      tod_high_read <= '0;
    end else begin
      if (global_write & (word == WORD_TOD_HI)) begin
        tod_high_write <= write_data[15:0];
      end
      if (access_valid & access_global & ~access_write & (word == WORD_TOD_LO)) begin
        tod_high_read <= tod[TOD_BITS-1:32];
      end
    end
  end

  // delay targets and symbol periods, each row with its own clock gate in place of a load enable
  // Every row gate is open during the core reset, so that a simulator that acts
  // on reset edges alone still clears rows whose reset starts low.
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam

    logic                   target_clk;
    logic                   period_clk;
    logic [TARGET_BITS-1:0] target_row;
    logic [PERIOD_BITS-1:0] period_row;

    clock_gate u_target_gate (
      .clk         (clk),
      .enable      (~rst_n | (table_write & (table_select == TABLE_TARGET) & (word == 5'(b)))),
      .test_enable (test_mode),
      .gated_clk   (target_clk)
    );

    clock_gate u_period_gate (
      .clk         (clk),
      .enable      (~rst_n | (table_write & (table_select == TABLE_PERIOD) & (word == 5'(b)))),
      .test_enable (test_mode),
      .gated_clk   (period_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n) begin
        target_row <= '0;
      end else begin
        target_row <= write_data[TARGET_BITS-1:0];
      end
    end

    always_ff @(posedge period_clk or negedge rst_n) begin
      if (!rst_n) begin
        period_row <= '0;
      end else begin
        period_row <= write_data[PERIOD_BITS-1:0];
      end
    end

    assign target_table[b] = target_row;
    assign period_table[b] = period_row;

  end

  assign target_read = target_table[word];
  assign period_read = period_table[word];
  assign error_read = error_table[word];

  // reduce D mod Ts again after either is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_start <= 1'b0;
    end else begin
      reduce_start <= table_write & (table_select != TABLE_ERROR);
    end
  end

  assign reduce_beam = word;
  assign reduce_target = target_read;
  assign reduce_period = period_read;

  // local read data
  always_comb begin
    local_data = '0;
    if (access_table) begin
      case (table_select)
        TABLE_TARGET: local_data = 32'(target_read);
        TABLE_PERIOD: local_data = 32'(period_read);
        // The fourth table select is unmapped, so the last one is LOOP_ERROR.
        default: local_data = 32'($signed(error_read));
      endcase
    end else if (access_global) begin
      case (word)
        WORD_ID: local_data = ID_VALUE;
        WORD_STATUS: local_data = {28'd0, dpll_locked, active_bank, swap_pending, running};
        WORD_PLAN_CONTROL: local_data = {30'd0, swap_pending, running};
        WORD_PLAN_LENGTH: local_data = 32'(shadow_length);
        WORD_PLAN_PERIOD: local_data = shadow_period;
        WORD_EPOCH_LO: local_data = epoch[31:0];
        WORD_EPOCH_HI: local_data = 32'(epoch[TOD_BITS-1:32]);
        WORD_LATE_COUNT: local_data = 32'(late_count);
        WORD_TOD_LO: local_data = tod[31:0];
        WORD_TOD_HI: local_data = 32'(tod_high_read);
        WORD_TOD_STEP: local_data = tod_step;
        WORD_DPLL_CONTROL: local_data = 32'(dpll_enable);
        WORD_DPLL_GAINS: local_data = {dpll_kp, dpll_ki};
        WORD_DPLL_PHASE: local_data = 32'(dpll_phase);
        WORD_DPLL_ADJUST: local_data = 32'(dpll_adjust);
        WORD_LOOP_CONTROL: local_data = 32'(loop_enable);
        WORD_LOOP_GAINS: local_data = {loop_kp, loop_ki};
        // Unmapped words never reach here, so the last one is CORR_LIMIT.
        default: local_data = 32'(corr_limit);
      endcase
    end
  end

  // shadow window, answered three cycles after the request
  assign window_valid = access_valid & access_plan;
  assign window_write = access_write;
  assign window_index = access_address[9:1];
  assign window_upper = access_address[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stage <= '0;
    end else begin
      window_stage <= {window_stage[1:0], window_valid};
    end
  end

  // register bus request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_valid <= access_valid & access_channel;
      reg_write <= access_write;
      reg_addr <= access_address;
      reg_wdata <= write_data;
    end
  end

  // answer register, the four channels OR-ed
  always_comb begin
    answer_or = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      answer_or = answer_or | reg_rdata[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= |reg_ready;
      answer_data <= answer_or;
    end
  end

  // track the access until the slave drops the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (result_ready & ~request) begin
      busy <= 1'b0;
    end
  end

  // The AXI slave samples the response on aclk edges, so the response
  // registers have no asynchronous reset and hold still once loaded. A result
  // is shown to the slave only after the synchronized reset state has seen the
  // core out of reset one edge after the result was loaded, so a result loaded
  // as a core reset asserts is never shown.
  always_ff @(posedge clk) begin
    if (!core_up) begin
      result_ready <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else if (result_ready) begin
      if (~request) begin
        result_ready <= 1'b0;
      end
    end else if (access_valid & ~access_channel & ~access_plan) begin
      result_ready <= 1'b1;
      response_error <= access_error;
      response_data <= local_data;
    end else if (window_stage[2]) begin
      result_ready <= 1'b1;
      response_error <= 1'b0;
      response_data <= window_data;
    end else if (answer_valid) begin
      result_ready <= 1'b1;
      response_error <= 1'b0;
      response_data <= answer_data;
    end
  end

  // show the result to the slave
  always_ff @(posedge clk) begin
    if (!core_up | ~request) begin
      settle <= '0;
      response_ready <= 1'b0;
    end else begin
      settle <= {settle[0], result_ready};
      response_ready <= settle[1];
    end
  end

endmodule
