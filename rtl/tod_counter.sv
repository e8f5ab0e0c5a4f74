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

  // Sum by a parallel-prefix carry, so that the carry settles in log2 of the
  // width in gate levels. The flow's mapper keeps a plain sum as a ripple chain.
  function automatic logic [TOD_COUNT_BITS:0] prefix_sum(
    input logic [TOD_COUNT_BITS-1:0] a,
    input logic [TOD_COUNT_BITS-1:0] b,
    input logic carry_in
  );
    logic [TOD_COUNT_BITS-1:0] propagate;
    logic [TOD_COUNT_BITS-1:0] group_generate;
    logic [TOD_COUNT_BITS-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; (1 << level) < TOD_COUNT_BITS; level++) begin
      for (int i = 0; i < TOD_COUNT_BITS; i++) begin
        if (i[level]) begin
          int j;
          j = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    return {group_generate[TOD_COUNT_BITS-1], propagate ^ {group_generate[TOD_COUNT_BITS-2:0], carry_in}};
  endfunction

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
  assign count_next = prefix_sum(partial_sum, {partial_carry[TOD_COUNT_BITS-2:0], 1'b0}, 1'b0);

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
