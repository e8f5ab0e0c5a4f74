// NCO bank against its own correction payload
module nco_bank_miter
  import bae_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [CHANNEL_BEAMS-1:0][PHASE_BITS-1:0] nominal_rate,
  input  logic [WINDOW_BITS-1:0]                   rate_window,
  input  logic                                     corr_valid,
  input  logic [2:0]                               first_corr_beam,
  input  logic [CORR_BITS-1:0]                     first_corr_rate,
  input  logic [2:0]                               second_corr_beam,
  input  logic [CORR_BITS-1:0]                     second_corr_rate,
  input  logic [2:0]                               active_beam,
  input  logic [2:0]                               read_beam
);

  logic                started = 1'b0;
  logic                first_strobe;
  logic [MU_BITS-1:0]  first_mu;
  logic [ACC_BITS-1:0] first_accumulator;
  logic                second_strobe;
  logic [MU_BITS-1:0]  second_mu;
  logic [ACC_BITS-1:0] second_accumulator;

  // two copies in function mode, apart only in the correction payload
  nco_bank u_first (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .nominal_rate     (nominal_rate),
    .rate_window      (rate_window),
    .corr_valid       (corr_valid),
    .corr_beam        (first_corr_beam),
    .corr_rate        (first_corr_rate),
    .active_beam      (active_beam),
    .active_strobe    (first_strobe),
    .active_mu        (first_mu),
    .read_beam        (read_beam),
    .read_accumulator (first_accumulator)
  );

  nco_bank u_second (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .nominal_rate     (nominal_rate),
    .rate_window      (rate_window),
    .corr_valid       (corr_valid),
    .corr_beam        (second_corr_beam),
    .corr_rate        (second_corr_rate),
    .active_beam      (active_beam),
    .active_strobe    (second_strobe),
    .active_mu        (second_mu),
    .read_beam        (read_beam),
    .read_accumulator (second_accumulator)
  );

  // start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  formal_assume reset_first (.holds (started | !rst_n));

  // same payload while a correction is valid
  formal_assume payload_equal (
    .holds (!corr_valid |
            (first_corr_beam == second_corr_beam) &
            (first_corr_rate == second_corr_rate))
  );

  // every output the same
  formal_assert strobe_equal (.holds (first_strobe == second_strobe));
  formal_assert mu_equal (.holds (first_mu == second_mu));
  formal_assert accumulator_equal (.holds (first_accumulator == second_accumulator));

endmodule
