// Saturating event counters, one per beam
module event_counter_bank
  import bae_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // events of one beam per cycle, and clears by register writes
  input  logic [2:0]                        event_beam,
  input  logic [1:0]                        event_count,
  input  logic [CHANNEL_BEAMS-1:0]          clear,

  output logic [CHANNEL_BEAMS-1:0][15:0]    count
);

  logic [16:0] sum;
  logic [15:0] saturated;

  // one adder for the beam that counts
  assign sum = 17'(count[event_beam]) + 17'(event_count);
  assign saturated = sum[16] ? 16'hFFFF : sum[15:0];

  // A write clears its counter and wins over a count in the same cycle.
  for (genvar b = 0; b < CHANNEL_BEAMS; b++) begin : g_beam
    logic        counter_clk;
    logic [15:0] counter;

    // The gate stays open in reset, because a simulator that acts on reset
    // edges alone would leave these registers unset after a reset that starts low.
    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (~rst_n | (clear[b] || (event_count != 2'd0 && event_beam == 3'(b)))),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter <= '0;
      end else if (clear[b]) begin
        counter <= '0;
      end else begin
        counter <= saturated;
      end
    end

    assign count[b] = counter;
  end

endmodule
