// Channel registers
module channel_registers
  import bae_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      test_mode,
  input  logic [1:0]                                channel_id,

  // register bus
  input  logic                                      reg_valid,
  input  logic                                      reg_write,
  input  logic [9:0]                                reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                               reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                      reg_ready,
  output logic [31:0]                               reg_rdata,

  // configuration
  output logic                                      channel_enable,
  output logic [WINDOW_BITS-1:0]                    rate_window,
  output logic [CHANNEL_BEAMS-1:0]                  beam_enable,
  output logic [CHANNEL_BEAMS-1:0]                  flush,
  output logic [CHANNEL_BEAMS-1:0][PHASE_BITS-1:0]  nominal_rate,

  // status of the addressed beam
  output logic [2:0]                                read_beam,
  input  logic [POINTER_BITS-1:0]                   level,
  input  logic [ACC_BITS-1:0]                       accumulator,
  input  logic                                      dwell_active,
  input  logic [2:0]                                active_beam,

  // events
  input  logic [2:0]                                underrun_beam,
  input  logic [1:0]                                underrun_count,
  input  logic [2:0]                                head_beam,
  input  logic                                      stall,
  input  logic                                      discard
);

  // word addresses
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] RATE_WINDOW = 8'h01;
  localparam logic [7:0] BEAM_ENABLE = 8'h02;
  localparam logic [7:0] CHANNEL_STATUS = 8'h03;
  localparam logic [4:0] NOMINAL_RATE = 5'h01;
  localparam logic [4:0] FIFO_LEVEL = 5'h02;
  localparam logic [4:0] UNDERRUN_COUNT = 5'h03;
  localparam logic [4:0] STALL_COUNT = 5'h04;
  localparam logic [4:0] DISCARD_COUNT = 5'h05;
  localparam logic [4:0] RATE_ACC = 5'h06;

  logic                                 selected;
  logic                                 request_clk;
  logic                                 request_valid;
  logic                                 request_write;
  logic [7:0]                           request_word;
  logic [PHASE_BITS-1:0]                request_data;
  logic                                 write_hit;
  logic [4:0]                           group;
  logic [CHANNEL_BEAMS-1:0]             beam_hit;
  logic                                 window_clk;
  logic [CHANNEL_BEAMS-1:0][15:0]       underruns;
  logic [CHANNEL_BEAMS-1:0][15:0]       stalls;
  logic [CHANNEL_BEAMS-1:0][15:0]       discards;
  logic [31:0]                          read_value;
  logic [CHANNEL_BEAMS-1:0]             underrun_cleared;
  logic [1:0]                           underrun_event;
  logic [16:0]                          underrun_sum;
  logic [15:0]                          underrun_read;

  // request register, loaded only for this channel
  assign selected = reg_valid && reg_addr[9:8] == channel_id;

  // The gate stays open in reset, because a simulator that acts on reset
  // edges alone would leave these registers unset after a reset that starts low.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~rst_n | selected),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= selected;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_word <= '0;
      request_data <= '0;
    end else begin
      request_write <= reg_write;
      request_word <= reg_addr[7:0];
      request_data <= reg_wdata[PHASE_BITS-1:0];
    end
  end

  // decode the word
  assign write_hit = request_valid && request_write;
  assign group = request_word[7:3];
  assign read_beam = request_word[2:0];

  for (genvar b = 0; b < CHANNEL_BEAMS; b++) begin : g_decode
    assign beam_hit[b] = write_hit && read_beam == 3'(b);
  end

  // channel enable and beam enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 1'b0;
      beam_enable <= '1;
    end else begin
      if (write_hit && request_word == CONTROL) begin
        channel_enable <= request_data[0];
      end
      if (write_hit && request_word == BEAM_ENABLE) begin
        beam_enable <= request_data[CHANNEL_BEAMS-1:0];
      end
    end
  end

  // A cleared enable empties the beam's FIFO from the next cycle on. The
  // flush acts one cycle late so that a strobe in the write's cycle, which is
  // consumed in the cycle after, still finds the symbols.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= '0;
    end else if (write_hit && request_word == BEAM_ENABLE) begin
      flush <= ~request_data[CHANNEL_BEAMS-1:0];
    end else begin
      flush <= '0;
    end
  end

  // correction window
  // The gate stays open in reset, because a simulator that acts on reset
  // edges alone would leave these registers unset after a reset that starts low.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (~rst_n | (write_hit && request_word == RATE_WINDOW)),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_window <= '0;
    end else begin
      rate_window <= request_data[WINDOW_BITS-1:0];
    end
  end

  // nominal rates, one clock gate per beam
  for (genvar b = 0; b < CHANNEL_BEAMS; b++) begin : g_nominal
    logic                  nominal_clk;
    logic [PHASE_BITS-1:0] nominal;

    // The gate stays open in reset, because a simulator that acts on reset
    // edges alone would leave these registers unset after a reset that starts low.
    clock_gate u_nominal_gate (
      .clk         (clk),
      .enable      (~rst_n | (beam_hit[b] && group == NOMINAL_RATE)),
      .test_enable (test_mode),
      .gated_clk   (nominal_clk)
    );

    always_ff @(posedge nominal_clk or negedge rst_n) begin
      if (!rst_n) begin
        nominal <= '0;
      end else begin
        nominal <= request_data[PHASE_BITS-1:0];
      end
    end

    assign nominal_rate[b] = nominal;
  end

  // Underruns of a strobe are counted in the cycle after it, so a clear
  // also drops the count arriving in the cycle after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_cleared <= '0;
    end else begin
      underrun_cleared <= group == UNDERRUN_COUNT ? beam_hit : '0;
    end
  end

  assign underrun_event = underrun_cleared[underrun_beam] ? 2'd0 : underrun_count;

  // event counters
  event_counter_bank u_underruns (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .event_beam  (underrun_beam),
    .event_count (underrun_event),
    .clear       (group == UNDERRUN_COUNT ? beam_hit : '0),
    .count       (underruns)
  );

  event_counter_bank u_stalls (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .event_beam  (head_beam),
    .event_count ({1'b0, stall}),
    .clear       (group == STALL_COUNT ? beam_hit : '0),
    .count       (stalls)
  );

  event_counter_bank u_discards (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .event_beam  (head_beam),
    .event_count ({1'b0, discard}),
    .clear       (group == DISCARD_COUNT ? beam_hit : '0),
    .count       (discards)
  );

  // an underrun read includes the count arriving in this cycle
  assign underrun_sum = 17'(underruns[read_beam]) + (underrun_beam == read_beam ? 17'(underrun_event) : 17'd0);
  assign underrun_read = underrun_sum[16] ? 16'hFFFF : underrun_sum[15:0];

  // read data
  always_comb begin
    case (group)
      5'h00: begin
        case (request_word)
          CONTROL: read_value = 32'(channel_enable);
          RATE_WINDOW: read_value = 32'(rate_window);
          BEAM_ENABLE: read_value = 32'(beam_enable);
          CHANNEL_STATUS: read_value = dwell_active ? {28'd0, 1'b1, active_beam} : '0;
          default: read_value = '0;
        endcase
      end
      NOMINAL_RATE: read_value = 32'(nominal_rate[read_beam]);
      FIFO_LEVEL: read_value = 32'(level);
      UNDERRUN_COUNT: read_value = 32'(underrun_read);
      STALL_COUNT: read_value = 32'(stalls[read_beam]);
      DISCARD_COUNT: read_value = 32'(discards[read_beam]);
      RATE_ACC: read_value = 32'($signed(accumulator));
      default: read_value = '0;
    endcase
  end

  // answer two cycles after the request, zero when not selected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= request_valid;
      reg_rdata <= request_valid && !request_write ? read_value : '0;
    end
  end

endmodule
