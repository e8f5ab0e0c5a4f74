// Assertion and assumption cells
module formal_assert (
  input wire holds
);

  always @* assert (holds);

endmodule

module formal_assume (
  input wire holds
);

  always @* assume (holds);

endmodule
