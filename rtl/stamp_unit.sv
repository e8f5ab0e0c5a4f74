// Dwell stamp unit
module stamp_unit
  import bae_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // time of day of the previous cycle
  input  logic [STAMP_BITS-1:0]   tod_time,

  // marked strobe
  input  logic                    marker,
  input  logic [2:0]              beam,
  input  logic [RESIDUE_BITS-1:0] residue,

  // stamp outputs
  output logic                    stamp_valid,
  output logic [2:0]              stamp_beam,
  output logic [STAMP_BITS-1:0]   stamp_time,
  output logic [RESIDUE_BITS-1:0] stamp_phase
);

  logic [STAMP_BITS-1:0] local_time;
  logic                  stamp_clk;

  // local time of day
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time <= '0;
      stamp_valid <= 1'b0;
    end else begin
      local_time <= tod_time;
      stamp_valid <= marker;
    end
  end

  // hold the stamp fields until the next marked strobe
  // The gate stays open in reset, because a simulator that acts on reset
  // edges alone would leave these registers unset after a reset that starts low.
  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (~rst_n | marker),
    .test_enable (test_mode),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_beam <= '0;
      stamp_time <= '0;
      stamp_phase <= '0;
    end else begin
      stamp_beam <= beam;
      stamp_time <= local_time;
      stamp_phase <= residue;
    end
  end

endmodule
