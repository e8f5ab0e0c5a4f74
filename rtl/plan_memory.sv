// Time-plan banks
module plan_memory
  import bae_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // register access
  input  logic [31:0]                write_data,
  input  logic                       control_write,
  input  logic                       length_write,
  input  logic                       period_write,
  input  logic                       epoch_low_write,
  input  logic                       epoch_high_write,
  output logic [9:0]                 shadow_length,
  output logic [31:0]                shadow_period,
  output logic [TOD_BITS-1:0]        epoch,
  output logic                       running,
  output logic                       swap_pending,
  output logic                       active_bank,

  // shadow window
  input  logic                       window_valid,
  input  logic                       window_write,
  input  logic [PLAN_INDEX_BITS-1:0] window_index,
  input  logic                       window_upper,
  output logic [31:0]                window_data,

  // sequencer
  input  logic                       fetch,
  input  logic                       advance,
  output logic [47:0]                entry
);

  logic [1:0][9:0]                 length;
  logic [1:0][31:0]                period;
  logic [PLAN_INDEX_BITS-1:0]      last_index;
  logic [PLAN_INDEX_BITS-1:0]      pointer;
  logic                            wrap;
  logic                            start;
  logic                            running_next;
  logic                            flip;
  logic [1:0]                      bank_enable;
  logic [1:0]                      bank_write;
  logic [1:0][PLAN_INDEX_BITS-1:0] bank_address;
  logic [31:0]                     bank_data;
  logic                            bank_upper;
  logic [1:0][63:0]                bank_entry;
  logic                            window_bank;
  logic                            window_half;
  logic [63:0]                     window_entry;

  // last entry of the active plan, its length clamped to 1 to 512
  always_comb begin
    if (length[active_bank][9]) begin
      last_index = '1;
    end else if (length[active_bank] == '0) begin
      last_index = '0;
    end else begin
      last_index = length[active_bank][PLAN_INDEX_BITS-1:0] - 1'b1;
    end
  end

  // run control and the swap, which waits for the wrap while a plan runs
  assign wrap = advance & (pointer == last_index);
  assign start = control_write & write_data[0] & ~running;
  assign running_next = control_write ? write_data[0] : running;
  assign flip = (swap_pending | (control_write & write_data[1])) & (~running | ~running_next | wrap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      running <= running_next;
      swap_pending <= (swap_pending | (control_write & write_data[1])) & ~flip;
      active_bank <= active_bank ^ flip;
    end
  end

  logic [TOD_BITS:0] epoch_next;

  prefix_adder #(.WIDTH(TOD_BITS)) u_epoch_adder (
    .a        (epoch),
    .b        (TOD_BITS'(period[active_bank])),
    .carry_in (1'b0),
    .sum      (epoch_next)
  );

  // read-ahead pointer and the epoch of its pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (start | wrap) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (epoch_low_write) begin
      epoch[31:0] <= write_data;
    end else if (epoch_high_write) begin
      epoch[TOD_BITS-1:32] <= write_data[TOD_BITS-33:0];
    end else if (wrap) begin
      epoch <= epoch_next[TOD_BITS-1:0];
    end
  end

  // length and period of each bank, written in the shadow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= {10'd1, 10'd1};
      period <= '0;
    end else begin
      if (length_write) begin
        length[~active_bank] <= write_data[9:0];
      end
      if (period_write) begin
        period[~active_bank] <= write_data;
      end
    end
  end

  assign shadow_length = length[~active_bank];
  assign shadow_period = period[~active_bank];

  // Route the sequencer to the active bank and AXI to the shadow, registered in front of the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
      bank_data <= '0;
      bank_upper <= 1'b0;
      window_bank <= 1'b0;
      window_half <= 1'b0;
    end else begin
      bank_enable[active_bank] <= fetch;
      bank_enable[~active_bank] <= window_valid;
      bank_write[active_bank] <= 1'b0;
      bank_write[~active_bank] <= window_valid & window_write;
      bank_address[active_bank] <= pointer;
      bank_address[~active_bank] <= window_index;
      bank_data <= write_data;
      bank_upper <= window_upper;
      if (window_valid) begin
        window_bank <= ~active_bank;
        window_half <= window_upper;
      end
    end
  end

  // banks
  sram_1p_512x64 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({bank_data, bank_data}),
    .write_mask ({{32{bank_upper}}, {32{~bank_upper}}}),
    .read_data  (bank_entry[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({bank_data, bank_data}),
    .write_mask ({{32{bank_upper}}, {32{~bank_upper}}}),
    .read_data  (bank_entry[1])
  );

  // captured entries: the sequencer's from the active bank, the window's from the bank it read
  assign entry = bank_entry[active_bank][47:0];
  assign window_entry = bank_entry[window_bank];
  assign window_data = window_half ? window_entry[63:32] : window_entry[31:0];

endmodule
