// Sample formatter
module sample_formatter
  import bae_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       channel_id,

  // interpolated {i, q} and tag {valid, marker, guard, beam}
  input  logic [1:0][20:0] result,
  input  logic [5:0]       tag,

  // output register
  output logic             smp_valid,
  output logic [36:0]      smp_data,
  output logic             smp_dwell
);

  // rounding stage, delay stages and the output register
  localparam int STAGES = SAMPLE_LATENCY - FARROW_LATENCY - 2;

  logic signed [21:0] rounded [2];
  logic [1:0][15:0]   formatted;
  logic [36:0]        stage [STAGES-1];

  // round and saturate, zero in the guard
  for (genvar c = 0; c < 2; c++) begin : g_component
    assign rounded[c] = (22'($signed(result[c])) + 22'sd2) >>> 2;

    always_comb begin
      if (tag[3]) begin
        formatted[c] = '0;
      end else if (rounded[c] > 22'sd32767) begin
        formatted[c] = 16'h7FFF;
      end else if (rounded[c] < -22'sd32768) begin
        formatted[c] = 16'h8000;
      end else begin
        formatted[c] = rounded[c][15:0];
      end
    end
  end

  // delay to the sample latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES - 1; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[0] <= {tag[5], tag[4], tag[2:0], formatted};
      for (int s = 1; s < STAGES - 1; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // output register with the global beam number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_dwell <= 1'b0;
      smp_data <= '0;
    end else begin
      smp_valid <= stage[STAGES-2][36];
      smp_dwell <= stage[STAGES-2][35];
      smp_data <= {channel_id, stage[STAGES-2][34:0]};
    end
  end

endmodule
