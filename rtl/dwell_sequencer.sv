// Dwell sequencer
module dwell_sequencer
  import bae_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // plan
  input  logic                                 running,
  input  logic [47:0]                          entry,
  input  logic [TOD_BITS-1:0]                  epoch,
  output logic                                 fetch,
  output logic                                 advance,

  // time of day
  input  logic [TOD_COUNT_BITS-1:0]            tod_count,
  input  logic [31:0]                          tod_step,
  input  logic signed [ADJUST_BITS-1:0]        adjust,

  // dwell commands and their starts
  output logic [NUM_CHANNELS-1:0]              dwell_valid,
  output logic [NUM_CHANNELS-1:0][2:0]         dwell_beam,
  output logic [NUM_CHANNELS-1:0]              start_write,
  output logic [STAMP_BITS-1:0]                start_time,

  // late entries
  input  logic                                 late_clear,
  output logic [15:0]                          late_count
);

  // The issue register leads the dwell start by DWELL_LEAD, and the compare
  // and issue registers add two cycles, so the compare looks 32 steps ahead
  // and a dwell starts two cycles after the first cycle with ToD at its start.
  localparam int LOOKAHEAD_SHIFT = 5;
  localparam int SPACING = 64;
  localparam int GAP_BITS = $clog2(SPACING);
  localparam int FETCH_LATENCY = 3;
  // The threshold is formed two bits wider than the ToD count, so that its top
  // bit is the sign of the start less the look-ahead.
  localparam int LEAD_BITS = TOD_COUNT_BITS + 2;

  // The start takes effect for stamps from two cycles after the dwell start.
  localparam int START_GAP = SPACING - 1 - (DWELL_LEAD + 1);

  logic [FETCH_LATENCY-1:0]            fetch_wait;
  logic                                held;
  logic [1:0]                          held_age;
  logic [TOD_BITS-1:0]                 hold_start;
  logic [15:0]                         hold_channels;
  logic [TOD_COUNT_BITS-1:0]           threshold;
  logic                                reached;
  logic                                reached_before;
  logic [GAP_BITS-1:0]                 gap;
  logic                                issue;
  logic                                late;
  logic [NUM_CHANNELS-1:0]             flight_channels;
  logic [TOD_COUNT_BITS:0]             hold_sum;
  logic [LEAD_BITS-1:0]                start_bits;
  logic [LEAD_BITS-1:0]                minus_step;
  logic [LEAD_BITS-1:0]                minus_adjust;
  logic [LEAD_BITS-1:0]                lead_sum;
  logic [LEAD_BITS-1:0]                lead_majority;
  logic [LEAD_BITS:0]                  threshold_bits;
  logic                                below_zero;
  logic [TOD_COUNT_BITS:0]             reached_bits;

  // the start of the held entry, from the epoch of its pass
  prefix_adder #(.WIDTH(TOD_COUNT_BITS)) u_hold_adder (
    .a        (TOD_COUNT_BITS'(epoch)),
    .b        (TOD_COUNT_BITS'(entry[31:0])),
    .carry_in (1'b0),
    .sum      (hold_sum)
  );

  // fetch the entry at the read-ahead pointer
  assign fetch = running & ~held & (fetch_wait == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= '0;
    end else if (!running) begin
      fetch_wait <= '0;
    end else begin
      fetch_wait <= {fetch_wait[FETCH_LATENCY-2:0], fetch};
    end
  end

  // hold the entry with its absolute start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_age <= '0;
      hold_start <= '0;
      hold_channels <= '0;
    end else begin
      if (!running | issue) begin
        held <= 1'b0;
      end else if (fetch_wait[FETCH_LATENCY-1]) begin
        held <= 1'b1;
      end
      if (fetch_wait[FETCH_LATENCY-1]) begin
        held_age <= '0;
        hold_start <= hold_sum[TOD_BITS-1:0];
        hold_channels <= entry[47:32];
      end else if (held_age != 2'd3) begin
        held_age <= held_age + 1'b1;
      end
    end
  end

  // The start less 32 steps: a row of full adders takes the start and the two
  // complemented terms to two, and both complements' ones go in as carries.
  // A threshold below zero is taken as zero, so that ToD has reached it.
  // The compare is the carry out of the ToD less the threshold.
  assign start_bits = {2'b00, hold_start, TOD_FRAC_BITS'(0)};
  assign minus_step = ~(LEAD_BITS'(tod_step) << LOOKAHEAD_SHIFT);
  assign minus_adjust = ~(LEAD_BITS'(adjust) << LOOKAHEAD_SHIFT);
  assign lead_sum = start_bits ^ minus_step ^ minus_adjust;
  assign lead_majority = (start_bits & minus_step) | (start_bits & minus_adjust) | (minus_step & minus_adjust);

  prefix_adder #(.WIDTH(LEAD_BITS)) u_threshold_adder (
    .a        (lead_sum),
    .b        ({lead_majority[LEAD_BITS-2:0], 1'b1}),
    .carry_in (1'b1),
    .sum      (threshold_bits)
  );

  assign below_zero = threshold_bits[LEAD_BITS-1];

  prefix_adder #(.WIDTH(TOD_COUNT_BITS)) u_reached_adder (
    .a        (tod_count),
    .b        (~threshold),
    .carry_in (1'b1),
    .sum      (reached_bits)
  );

  // compare ToD 32 steps ahead with the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      reached <= 1'b0;
      reached_before <= 1'b0;
    end else begin
      threshold <= below_zero ? '0 : threshold_bits[TOD_COUNT_BITS-1:0];
      reached <= reached_bits[TOD_COUNT_BITS];
      reached_before <= reached;
    end
  end

  // issue no sooner than 64 cycles after the last one
  assign issue = running & held & (held_age == 2'd3) & (gap == '0) & reached;

  // An issue moves the read-ahead pointer to the next entry, so a wrap adds the
  // period to the epoch and flips an armed swap before entry 0 is read.
  assign advance = issue;

  // An entry that had reached its start a cycle earlier was issued late.
  assign late = issue & reached_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (issue) begin
      gap <= GAP_BITS'(SPACING - 1);
    end else if (gap != '0) begin
      gap <= gap - 1'b1;
    end
  end

  // issue register to all four channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_valid <= '0;
      dwell_beam <= '0;
      flight_channels <= '0;
      start_time <= '0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        dwell_valid[n] <= issue & hold_channels[4*n+3];
        dwell_beam[n] <= hold_channels[4*n +: 3];
      end
      if (issue) begin
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          flight_channels[n] <= hold_channels[4*n+3];
        end
        start_time <= hold_start[STAMP_BITS-1:0];
      end
    end
  end

  assign start_write = flight_channels & {NUM_CHANNELS{gap == GAP_BITS'(START_GAP)}};

  // late entries, saturating, a write clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late_clear) begin
      late_count <= '0;
    end else if (late & (late_count != '1)) begin
      late_count <= late_count + 1'b1;
    end
  end

endmodule
