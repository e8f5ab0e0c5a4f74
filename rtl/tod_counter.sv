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
  output logic [TOD_COUNT_BITS-1:0]        count,
  output logic [TOD_BITS-1:0]              broadcast
);

  logic [TOD_COUNT_BITS-1:0] step_bits;
  logic [TOD_COUNT_BITS-1:0] adjust_bits;
  logic [TOD_COUNT_BITS-1:0] partial_sum;
  logic [TOD_COUNT_BITS-1:0] partial_carry;
  logic [TOD_COUNT_BITS:0]   count_next;

  // Add the step and the DPLL's adjustment, in 2^-24 ns. A row of full adders
  // takes the three terms to two, so that one carry crosses the count.
  assign step_bits = TOD_COUNT_BITS'(step);
  assign adjust_bits = TOD_COUNT_BITS'(adjust);
  assign partial_sum = count ^ step_bits ^ adjust_bits;
  assign partial_carry = (count & step_bits) | (count & adjust_bits) | (step_bits & adjust_bits);

  prefix_adder #(.WIDTH(TOD_COUNT_BITS)) u_count_adder (
    .a        (partial_sum),
    .b        ({partial_carry[TOD_COUNT_BITS-2:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (count_next)
  );

  // count nanoseconds and their fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= {load_time, TOD_FRAC_BITS'(0)};
    end else begin
      count <= count_next[TOD_COUNT_BITS-1:0];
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
