// Framer input station
module input_station
  import bae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // framer stream
  input  logic        fr_valid,
  output logic        fr_ready,
  input  logic [31:0] fr_data,
  input  logic [2:0]  fr_beam,

  // symbol link
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic [2:0]  sym_beam,
  input  logic        sym_credit
);

  localparam int CREDIT_BITS = $clog2(LANDING_DEPTH + 1);

  logic [1:0][34:0]       entry;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic [CREDIT_BITS-1:0] credits;
  logic                   accept;
  logic                   bypass;
  logic                   push;
  logic                   pop;
  logic                   send;

  // Send a symbol straight from the pins while the buffer is empty and a
  // credit is free, so the link register is the first register in the path.
  assign accept = fr_valid & fr_ready;
  assign bypass = accept & (count == 2'd0) & (credits != '0);
  assign push = accept & ~bypass;
  assign pop = (count != 2'd0) & (credits != '0);
  assign send = bypass | pop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // skid buffer of two entries for symbols that wait for a credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      fr_ready <= 1'b0;
    end else begin
      // Write every accepted symbol, so that the write enable waits on
      // fr_valid through one gate only. A bypassed symbol lands in the free
      // slot under the read pointer and is never read, since the count stays 0.
      if (accept) begin
        entry[write_pointer] <= {fr_beam, fr_data};
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      fr_ready <= count_next != 2'd2;
    end
  end

  // credits for the landing FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LANDING_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(sym_credit);
    end
  end

  // link register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
      sym_beam <= '0;
    end else begin
      sym_valid <= send;
      // Select by the count alone: the link carries data only with sym_valid,
      // and an empty buffer sends only a bypassed symbol
      if (count == 2'd0) begin
        {sym_beam, sym_data} <= {fr_beam, fr_data};
      end else begin
        {sym_beam, sym_data} <= entry[read_pointer];
      end
    end
  end

endmodule
