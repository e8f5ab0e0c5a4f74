// Symbol-clock NCO bank
module nco_bank
  import bae_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,

  // rates
  input  logic [CHANNEL_BEAMS-1:0][PHASE_BITS-1:0]  nominal_rate,
  input  logic [WINDOW_BITS-1:0]                    rate_window,

  // corrections from the top
  input  logic                                      corr_valid,
  input  logic [2:0]                                corr_beam,
  input  logic [CORR_BITS-1:0]                      corr_rate,

  // active beam
  input  logic [2:0]                                active_beam,
  output logic                                      active_strobe,
  output logic [MU_BITS-1:0]                        active_mu,

  // accumulator of one beam for the register bus
  input  logic [2:0]                                read_beam,
  output logic [ACC_BITS-1:0]                       read_accumulator
);

  logic                        correction_valid;
  logic [2:0]                  correction_beam;
  logic signed [CORR_BITS-1:0] correction_rate;
  logic signed [ACC_BITS-1:0]  accumulator [CHANNEL_BEAMS];
  logic signed [ACC_BITS:0]    window;
  logic signed [ACC_BITS:0]    corrected;
  logic signed [ACC_BITS-1:0]  corrected_clamped;
  logic [PHASE_BITS:0]         phase_sum [CHANNEL_BEAMS];

  // correction receive register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_beam <= '0;
      correction_rate <= '0;
    end else begin
      correction_valid <= corr_valid;
      correction_beam <= corr_beam;
      correction_rate <= corr_rate;
    end
  end

  // add the correction and clamp it to the window
  assign window = (ACC_BITS + 1)'(rate_window);
  assign corrected = (ACC_BITS + 1)'(accumulator[correction_beam]) + (ACC_BITS + 1)'(correction_rate);

  always_comb begin
    if (corrected > window) begin
      corrected_clamped = ACC_BITS'(window);
    end else if (corrected < -window) begin
      corrected_clamped = ACC_BITS'(-window);
    end else begin
      corrected_clamped = ACC_BITS'(corrected);
    end
  end

  for (genvar b = 0; b < CHANNEL_BEAMS; b++) begin : g_beam
    logic                         accumulator_clk;
    logic signed [ACC_BITS-1:0]   accumulator_value;
    logic signed [PHASE_BITS+1:0] rate_sum;
    logic [PHASE_BITS-1:0]        rate;
    logic [PHASE_BITS-1:0]        phase;

    // accumulator, clocked only by a correction of this beam
    // The gate stays open in reset, because a simulator that acts on reset
    // edges alone would leave these registers unset after a reset that starts low.
    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (~rst_n | (correction_valid && correction_beam == 3'(b))),
      .test_enable (test_mode),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_value <= '0;
      end else begin
        accumulator_value <= corrected_clamped;
      end
    end

    assign accumulator[b] = accumulator_value;

    // saturate the rate
    assign rate_sum = $signed({2'b00, nominal_rate[b]}) + (PHASE_BITS + 2)'(accumulator_value);

    always_comb begin
      if (rate_sum < 0) begin
        rate = '0;
      end else if (rate_sum[PHASE_BITS]) begin
        rate = '1;
      end else begin
        rate = rate_sum[PHASE_BITS-1:0];
      end
    end

    // advance the phase, the carry is the symbol strobe
    assign phase_sum[b] = {1'b0, phase} + {1'b0, rate};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= phase_sum[b][PHASE_BITS-1:0];
      end
    end
  end

  // strobe and fractional delay of the active beam
  assign active_strobe = phase_sum[active_beam][PHASE_BITS];
  assign active_mu = phase_sum[active_beam][PHASE_BITS-1 -: MU_BITS];

  assign read_accumulator = accumulator[read_beam];

endmodule
