// Stamp unit against the mutant with its gate held open
module stamp_mutant_miter
  import bae_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [STAMP_BITS-1:0]   tod_time,
  input  logic                    marker,
  input  logic [2:0]              beam,
  input  logic [RESIDUE_BITS-1:0] residue
);

  logic                    started = 1'b0;
  logic                    original_valid;
  logic [2:0]              original_beam;
  logic [STAMP_BITS-1:0]   original_time;
  logic [RESIDUE_BITS-1:0] original_phase;
  logic                    mutant_valid;
  logic [2:0]              mutant_beam;
  logic [STAMP_BITS-1:0]   mutant_time;
  logic [RESIDUE_BITS-1:0] mutant_phase;

  // both copies in function mode, on the same inputs
  stamp_unit u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .tod_time    (tod_time),
    .marker      (marker),
    .beam        (beam),
    .residue     (residue),
    .stamp_valid (original_valid),
    .stamp_beam  (original_beam),
    .stamp_time  (original_time),
    .stamp_phase (original_phase)
  );

  stamp_unit_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .tod_time    (tod_time),
    .marker      (marker),
    .beam        (beam),
    .residue     (residue),
    .stamp_valid (mutant_valid),
    .stamp_beam  (mutant_beam),
    .stamp_time  (mutant_time),
    .stamp_phase (mutant_phase)
  );

  // start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  formal_assume reset_first (.holds (started | !rst_n));

  // same valid, same fields while valid
  formal_assert valid_equal (.holds (original_valid == mutant_valid));

  formal_assert fields_equal (
    .holds (!original_valid |
            (original_beam == mutant_beam) &
            (original_time == mutant_time) &
            (original_phase == mutant_phase))
  );

endmodule
