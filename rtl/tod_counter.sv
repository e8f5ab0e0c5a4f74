// Time-of-day counter
module tod_counter
  import bae_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [31:0]                      step,
  input  logic signed [ADJUST_BITS-1:0]    adjust,
  input  logic                             load,
  input  logic [TOD_BITS-1:0]              load_time,
  output logic signed [INCREMENT_BITS-1:0] increment,
  output logic [TOD_COUNT_BITS-1:0]        count,
  output logic [TOD_BITS-1:0]              broadcast
);

  // step plus the DPLL's adjustment, in 2^-24 ns
  assign increment = $signed({2'b00, step}) + INCREMENT_BITS'(adjust);

  // count nanoseconds and their fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= {load_time, TOD_FRAC_BITS'(0)};
    end else begin
      count <= count + TOD_COUNT_BITS'(increment);
    end
  end

  // broadcast station to the four partitions, in 1/16 ns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
    end else begin
      broadcast <= count[TOD_COUNT_BITS-5:TOD_FRAC_BITS-4];
    end
  end

endmodule
