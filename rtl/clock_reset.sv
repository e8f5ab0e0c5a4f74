// Clocks and resets
module clock_reset #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  input  logic tod_ref,
  output logic aclk,
  output logic axi_clk,
  output logic core_rst_n,
  output logic [LANES-1:0] input_rst_n,
  output logic [LANES-1:0] output_rst_n,
  output logic [LANES-1:0] channel_rst_n,
  output logic aclk_rst_n,
  output logic tod_ref_sync
);

  logic core_synced_n;
  logic core_running;
  logic reset_release;
  logic divider;

  // core reset
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_synced_n)
  );

  // Release the core reset through station registers, one for the east region
  // and one for each input station, output station and partition, so that the
  // haul from the synchronizer ends on a single register and every reset tree
  // stays local. All stations have the same depth, so the whole core leaves
  // reset on the same edge, one cycle after the synchronizer. Assertion passes
  // through them asynchronously.
  logic core_released;

  // Keep every station, since synthesis merges equal registers into one
  (* keep *)
  always_ff @(posedge clk or negedge core_synced_n) begin
    if (!core_synced_n) begin
      core_released <= 1'b0;
    end else begin
      core_released <= 1'b1;
    end
  end

  assign core_rst_n = test_mode ? core_synced_n : core_released;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic input_released;
    logic output_released;
    logic channel_released;

    (* keep *)
    always_ff @(posedge clk or negedge core_synced_n) begin
      if (!core_synced_n) begin
        input_released <= 1'b0;
        output_released <= 1'b0;
        channel_released <= 1'b0;
      end else begin
        input_released <= 1'b1;
        output_released <= 1'b1;
        channel_released <= 1'b1;
      end
    end

    assign input_rst_n[lane] = test_mode ? core_synced_n : input_released;
    assign output_rst_n[lane] = test_mode ? core_synced_n : output_released;
    assign channel_rst_n[lane] = test_mode ? core_synced_n : channel_released;
  end

  // mark the first cycle after the core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  assign reset_release = core_rst_n & ~core_running;

  // The divider has no reset and runs through both resets. Clearing it once
  // as the core reset ends sets its phase and can only stretch a half-period.
  always_ff @(posedge clk) begin
    divider <= ~divider & ~reset_release;
  end

  // AXI clocks
  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (test_mode),
    .gated_clk   (aclk)
  );

  assign axi_clk = ~divider;

  // check that aclk and axi_clk rise on the same core edge
  axi_clocks_aligned: assert property (
    @(posedge clk) disable iff (!core_rst_n) divider |=> axi_clk
  );

  // AXI reset
  reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (aclk_rst_n)
  );

  // time reference
  sync_2ff u_tod_ref_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (tod_ref),
    .q     (tod_ref_sync)
  );

endmodule
