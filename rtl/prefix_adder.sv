// Parallel-prefix adder
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH:0]   sum
);

  // The carry settles in log2 of the width in gate levels. The top's mapper
  // keeps a plain sum as a ripple chain, so wide sums there use this adder.
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;

  always_comb begin
    logic [WIDTH-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;

    // combine groups of doubling size
    for (int level = 0; (1 << level) < WIDTH; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i[level]) begin
          int j;
          j = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
  end

  assign sum = {group_generate[WIDTH-1], propagate ^ {group_generate[WIDTH-2:0], carry_in}};

endmodule
