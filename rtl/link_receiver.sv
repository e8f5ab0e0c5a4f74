// Symbol link landing FIFO
module link_receiver
  import bae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // symbol link
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [2:0]  sym_beam,
  output logic        sym_credit,

  // oldest entry
  output logic        head_valid,
  output logic [2:0]  head_beam,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  localparam int INDEX_BITS = $clog2(LANDING_DEPTH);

  logic [INDEX_BITS:0] write_index;
  logic [INDEX_BITS:0] read_index;
  logic [34:0]         entry [LANDING_DEPTH];

  // entries, each loaded through its own clock gate
  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [34:0] entry_value;

    // The gate stays open in reset, because a simulator that acts on reset
    // edges alone would leave these registers unset after a reset that starts low.
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (~rst_n | (sym_valid && write_index[INDEX_BITS-1:0] == INDEX_BITS'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= {sym_beam, sym_data};
      end
    end

    assign entry[e] = entry_value;
  end

  // pointers with a wrap bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (sym_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (head_pop) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // oldest entry
  assign head_valid = write_index != read_index;
  assign {head_beam, head_data} = entry[read_index[INDEX_BITS-1:0]];

  // return one credit per entry removed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_credit <= 1'b0;
    end else begin
      sym_credit <= head_pop;
    end
  end

endmodule
