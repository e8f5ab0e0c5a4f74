// Bangor-BAE top level
module bangor_bae
  import bae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // framer streams
  input  logic        fr0_valid,
  output logic        fr0_ready,
  input  logic [31:0] fr0_data,
  input  logic [2:0]  fr0_beam,

  input  logic        fr1_valid,
  output logic        fr1_ready,
  input  logic [31:0] fr1_data,
  input  logic [2:0]  fr1_beam,

  input  logic        fr2_valid,
  output logic        fr2_ready,
  input  logic [31:0] fr2_data,
  input  logic [2:0]  fr2_beam,

  input  logic        fr3_valid,
  output logic        fr3_ready,
  input  logic [31:0] fr3_data,
  input  logic [2:0]  fr3_beam,
  // pulse-shaper outputs
  output logic        ps0_valid,
  output logic [36:0] ps0_data,
  output logic        ps0_dwell,

  output logic        ps1_valid,
  output logic [36:0] ps1_data,
  output logic        ps1_dwell,

  output logic        ps2_valid,
  output logic [36:0] ps2_data,
  output logic        ps2_dwell,

  output logic        ps3_valid,
  output logic [36:0] ps3_data,
  output logic        ps3_dwell,
  // AXI4-Lite configuration
  output logic        axi_clk,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // time reference
  input  logic        tod_ref,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);


  // clocks and resets, the core reset by region
  logic                                        aclk;
  logic                                        core_rst_n;
  logic [NUM_CHANNELS-1:0]                     input_rst_n;
  logic [NUM_CHANNELS-1:0]                     output_rst_n;
  logic [NUM_CHANNELS-1:0]                     channel_rst_n;
  logic                                        aclk_rst_n;
  logic                                        tod_ref_sync;

  // symbol links and samples
  logic [NUM_CHANNELS-1:0]                     sym_valid;
  logic [NUM_CHANNELS-1:0][31:0]               sym_data;
  logic [NUM_CHANNELS-1:0][2:0]                sym_beam;
  logic [NUM_CHANNELS-1:0]                     sym_credit;
  logic [NUM_CHANNELS-1:0]                     smp_valid;
  logic [NUM_CHANNELS-1:0][36:0]               smp_data;
  logic [NUM_CHANNELS-1:0]                     smp_dwell;

  // time and dwells
  logic [TOD_BITS-1:0]                         tod_time;
  logic [TOD_COUNT_BITS-1:0]                   tod_count;
  logic [31:0]                                 tod_step;
  logic                                        tod_load;
  logic [TOD_BITS-1:0]                         tod_load_time;
  logic                                        dpll_enable;
  logic [GAIN_BITS-1:0]                        dpll_kp;
  logic [GAIN_BITS-1:0]                        dpll_ki;
  logic signed [ADJUST_BITS-1:0]               dpll_adjust;
  logic signed [DPLL_PHASE_BITS-1:0]           dpll_phase;
  logic                                        dpll_locked;
  logic [NUM_CHANNELS-1:0]                     dwell_valid;
  logic [NUM_CHANNELS-1:0][2:0]                dwell_beam;

  // beam loop
  logic [NUM_CHANNELS-1:0]                     stamp_valid;
  logic [NUM_CHANNELS-1:0][2:0]                stamp_beam;
  logic [NUM_CHANNELS-1:0][STAMP_BITS-1:0]     stamp_time;
  logic [NUM_CHANNELS-1:0][RESIDUE_BITS-1:0]   stamp_phase;
  logic [NUM_CHANNELS-1:0]                     corr_valid;
  logic [NUM_CHANNELS-1:0][2:0]                corr_beam;
  logic [NUM_CHANNELS-1:0][CORR_BITS-1:0]      corr_rate;
  logic [NUM_CHANNELS-1:0]                     start_write;
  logic [STAMP_BITS-1:0]                       start_time;
  logic                                        loop_enable;
  logic [GAIN_BITS-1:0]                        loop_kp;
  logic [GAIN_BITS:0]                          loop_gain_sum;
  logic [GAIN_BITS+2:0]                        loop_gain_triple;
  logic [GAIN_BITS+2:0]                        loop_kp_triple;
  logic [CORR_BITS-2:0]                        corr_limit;
  logic [NUM_BEAMS-1:0][PERIOD_BITS-1:0]       period_table;
  logic [NUM_BEAMS-1:0][ERROR_BITS-1:0]        error_table;
  logic                                        reduce_start;
  logic [4:0]                                  reduce_beam;
  logic [TARGET_BITS-1:0]                      reduce_target;
  logic [PERIOD_BITS-1:0]                      reduce_period;

  // register access
  logic                                        request;
  logic                                        request_write;
  logic [15:0]                                 request_address;
  logic [31:0]                                 request_data;
  logic                                        request_strobe_ok;
  logic                                        response_ready;
  logic                                        response_error;
  logic [31:0]                                 response_data;
  logic                                        reg_valid;
  logic                                        reg_write;
  logic [9:0]                                  reg_addr;
  logic [31:0]                                 reg_wdata;
  logic [NUM_CHANNELS-1:0]                     reg_ready;
  logic [NUM_CHANNELS-1:0][31:0]               reg_rdata;

  // plan
  logic [31:0]                                 write_data;
  logic                                        control_write;
  logic                                        length_write;
  logic                                        period_write;
  logic                                        epoch_low_write;
  logic                                        epoch_high_write;
  logic [9:0]                                  shadow_length;
  logic [31:0]                                 shadow_period;
  logic [TOD_BITS-1:0]                         epoch;
  logic                                        running;
  logic                                        swap_pending;
  logic                                        active_bank;
  logic                                        window_valid;
  logic                                        window_write;
  logic [PLAN_INDEX_BITS-1:0]                  window_index;
  logic                                        window_upper;
  logic [31:0]                                 window_data;
  logic                                        fetch;
  logic                                        advance;
  logic [47:0]                                 plan_entry;
  logic                                        late_clear;
  logic [15:0]                                 late_count;

  // scan chains 0 to 3, west to east through the partitions
  logic [NUM_CHANNELS:0][3:0]                  channel_scan;

  // Join the partitions' chains in series. Each partition holds its scan outputs
  // low outside test mode, so scan_out[3:0] needs no gate of its own here.
  assign channel_scan[0] = scan_in[3:0];
  assign scan_out[3:0] = channel_scan[NUM_CHANNELS];

  // The top's own chains 4 to 7 are stitched after placement.
  assign scan_out[7:4] = '0;

  clock_reset #(
    .LANES (NUM_CHANNELS)
  ) u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .tod_ref       (tod_ref),
    .aclk          (aclk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .input_rst_n   (input_rst_n),
    .output_rst_n  (output_rst_n),
    .channel_rst_n (channel_rst_n),
    .aclk_rst_n    (aclk_rst_n),
    .tod_ref_sync  (tod_ref_sync)
  );

  // configuration access
  axi_lite_slave u_axi_slave (
    .aclk              (aclk),
    .aclk_rst_n        (aclk_rst_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe_ok (request_strobe_ok),
    .response_ready    (response_ready),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe_ok (request_strobe_ok),
    .response_ready    (response_ready),
    .response_error    (response_error),
    .response_data     (response_data),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready),
    .reg_rdata         (reg_rdata),
    .tod               (tod_count[TOD_COUNT_BITS-1:TOD_FRAC_BITS]),
    .tod_step          (tod_step),
    .tod_load          (tod_load),
    .tod_load_time     (tod_load_time),
    .dpll_enable       (dpll_enable),
    .dpll_kp           (dpll_kp),
    .dpll_ki           (dpll_ki),
    .dpll_phase        (dpll_phase),
    .dpll_adjust       (dpll_adjust),
    .dpll_locked       (dpll_locked),
    .write_data        (write_data),
    .control_write     (control_write),
    .length_write      (length_write),
    .period_write      (period_write),
    .epoch_low_write   (epoch_low_write),
    .epoch_high_write  (epoch_high_write),
    .shadow_length     (shadow_length),
    .shadow_period     (shadow_period),
    .epoch             (epoch),
    .running           (running),
    .swap_pending      (swap_pending),
    .active_bank       (active_bank),
    .window_valid      (window_valid),
    .window_write      (window_write),
    .window_index      (window_index),
    .window_upper      (window_upper),
    .window_data       (window_data),
    .late_clear        (late_clear),
    .late_count        (late_count),
    .loop_enable       (loop_enable),
    .loop_kp           (loop_kp),
    .loop_gain_sum     (loop_gain_sum),
    .loop_gain_triple  (loop_gain_triple),
    .loop_kp_triple    (loop_kp_triple),
    .corr_limit        (corr_limit),
    .period_table      (period_table),
    .reduce_start      (reduce_start),
    .reduce_beam       (reduce_beam),
    .reduce_target     (reduce_target),
    .reduce_period     (reduce_period),
    .error_table       (error_table)
  );

  // time of day
  tod_counter u_tod_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .step      (tod_step),
    .adjust    (dpll_adjust),
    .load      (tod_load),
    .load_time (tod_load_time),
    .count     (tod_count),
    .broadcast (tod_time)
  );

  tod_dpll u_tod_dpll (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ref_sync  (tod_ref_sync),
    .step      (tod_step),
    .load      (tod_load),
    .enable    (dpll_enable),
    .kp        (dpll_kp),
    .ki        (dpll_ki),
    .adjust    (dpll_adjust),
    .phase     (dpll_phase),
    .locked    (dpll_locked)
  );

  // time plan
  plan_memory u_plan_memory (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .write_data       (write_data),
    .control_write    (control_write),
    .length_write     (length_write),
    .period_write     (period_write),
    .epoch_low_write  (epoch_low_write),
    .epoch_high_write (epoch_high_write),
    .shadow_length    (shadow_length),
    .shadow_period    (shadow_period),
    .epoch            (epoch),
    .running          (running),
    .swap_pending     (swap_pending),
    .active_bank      (active_bank),
    .window_valid     (window_valid),
    .window_write     (window_write),
    .window_index     (window_index),
    .window_upper     (window_upper),
    .window_data      (window_data),
    .fetch            (fetch),
    .advance          (advance),
    .entry            (plan_entry)
  );

  dwell_sequencer u_dwell_sequencer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .running     (running),
    .entry       (plan_entry),
    .epoch       (epoch),
    .fetch       (fetch),
    .advance     (advance),
    .tod_count   (tod_count),
    .tod_step    (tod_step),
    .adjust      (dpll_adjust),
    .dwell_valid (dwell_valid),
    .dwell_beam  (dwell_beam),
    .start_write (start_write),
    .start_time  (start_time),
    .late_clear  (late_clear),
    .late_count  (late_count)
  );

  // beam loop
  loop_compare u_loop_compare (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .stamp_valid   (stamp_valid),
    .stamp_beam    (stamp_beam),
    .stamp_time    (stamp_time),
    .stamp_phase   (stamp_phase),
    .corr_valid    (corr_valid),
    .corr_beam     (corr_beam),
    .corr_rate     (corr_rate),
    .start_write   (start_write),
    .start_time    (start_time),
    .period_table  (period_table),
    .reduce_start  (reduce_start),
    .reduce_beam   (reduce_beam),
    .reduce_target (reduce_target),
    .reduce_period (reduce_period),
    .loop_enable   (loop_enable),
    .kp            (loop_kp),
    .gain_sum      (loop_gain_sum),
    .gain_triple   (loop_gain_triple),
    .kp_triple     (loop_kp_triple),
    .corr_limit    (corr_limit),
    .error_table   (error_table)
  );

  // framer input stations
  input_station u_input_station0 (
    .clk        (clk),
    .rst_n      (input_rst_n[0]),
    .fr_valid   (fr0_valid),
    .fr_ready   (fr0_ready),
    .fr_data    (fr0_data),
    .fr_beam    (fr0_beam),
    .sym_valid  (sym_valid[0]),
    .sym_data   (sym_data[0]),
    .sym_beam   (sym_beam[0]),
    .sym_credit (sym_credit[0])
  );

  input_station u_input_station1 (
    .clk        (clk),
    .rst_n      (input_rst_n[1]),
    .fr_valid   (fr1_valid),
    .fr_ready   (fr1_ready),
    .fr_data    (fr1_data),
    .fr_beam    (fr1_beam),
    .sym_valid  (sym_valid[1]),
    .sym_data   (sym_data[1]),
    .sym_beam   (sym_beam[1]),
    .sym_credit (sym_credit[1])
  );

  input_station u_input_station2 (
    .clk        (clk),
    .rst_n      (input_rst_n[2]),
    .fr_valid   (fr2_valid),
    .fr_ready   (fr2_ready),
    .fr_data    (fr2_data),
    .fr_beam    (fr2_beam),
    .sym_valid  (sym_valid[2]),
    .sym_data   (sym_data[2]),
    .sym_beam   (sym_beam[2]),
    .sym_credit (sym_credit[2])
  );

  input_station u_input_station3 (
    .clk        (clk),
    .rst_n      (input_rst_n[3]),
    .fr_valid   (fr3_valid),
    .fr_ready   (fr3_ready),
    .fr_data    (fr3_data),
    .fr_beam    (fr3_beam),
    .sym_valid  (sym_valid[3]),
    .sym_data   (sym_data[3]),
    .sym_beam   (sym_beam[3]),
    .sym_credit (sym_credit[3])
  );

  // channel partitions, west to east
  bae_channel u_channel0 (
    .clk         (clk),
    .rst_n       (channel_rst_n[0]),
    .channel_id  (2'd0),
    .sym_valid   (sym_valid[0]),
    .sym_data    (sym_data[0]),
    .sym_beam    (sym_beam[0]),
    .sym_credit  (sym_credit[0]),
    .smp_valid   (smp_valid[0]),
    .smp_data    (smp_data[0]),
    .smp_dwell   (smp_dwell[0]),
    .tod_time    (tod_time),
    .dwell_valid (dwell_valid[0]),
    .dwell_beam  (dwell_beam[0]),
    .stamp_valid (stamp_valid[0]),
    .stamp_beam  (stamp_beam[0]),
    .stamp_time  (stamp_time[0]),
    .stamp_phase (stamp_phase[0]),
    .corr_valid  (corr_valid[0]),
    .corr_beam   (corr_beam[0]),
    .corr_rate   (corr_rate[0]),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready[0]),
    .reg_rdata   (reg_rdata[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (channel_scan[0]),
    .scan_out    (channel_scan[1])
  );

  bae_channel u_channel1 (
    .clk         (clk),
    .rst_n       (channel_rst_n[1]),
    .channel_id  (2'd1),
    .sym_valid   (sym_valid[1]),
    .sym_data    (sym_data[1]),
    .sym_beam    (sym_beam[1]),
    .sym_credit  (sym_credit[1]),
    .smp_valid   (smp_valid[1]),
    .smp_data    (smp_data[1]),
    .smp_dwell   (smp_dwell[1]),
    .tod_time    (tod_time),
    .dwell_valid (dwell_valid[1]),
    .dwell_beam  (dwell_beam[1]),
    .stamp_valid (stamp_valid[1]),
    .stamp_beam  (stamp_beam[1]),
    .stamp_time  (stamp_time[1]),
    .stamp_phase (stamp_phase[1]),
    .corr_valid  (corr_valid[1]),
    .corr_beam   (corr_beam[1]),
    .corr_rate   (corr_rate[1]),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready[1]),
    .reg_rdata   (reg_rdata[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (channel_scan[1]),
    .scan_out    (channel_scan[2])
  );

  bae_channel u_channel2 (
    .clk         (clk),
    .rst_n       (channel_rst_n[2]),
    .channel_id  (2'd2),
    .sym_valid   (sym_valid[2]),
    .sym_data    (sym_data[2]),
    .sym_beam    (sym_beam[2]),
    .sym_credit  (sym_credit[2]),
    .smp_valid   (smp_valid[2]),
    .smp_data    (smp_data[2]),
    .smp_dwell   (smp_dwell[2]),
    .tod_time    (tod_time),
    .dwell_valid (dwell_valid[2]),
    .dwell_beam  (dwell_beam[2]),
    .stamp_valid (stamp_valid[2]),
    .stamp_beam  (stamp_beam[2]),
    .stamp_time  (stamp_time[2]),
    .stamp_phase (stamp_phase[2]),
    .corr_valid  (corr_valid[2]),
    .corr_beam   (corr_beam[2]),
    .corr_rate   (corr_rate[2]),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready[2]),
    .reg_rdata   (reg_rdata[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (channel_scan[2]),
    .scan_out    (channel_scan[3])
  );

  bae_channel u_channel3 (
    .clk         (clk),
    .rst_n       (channel_rst_n[3]),
    .channel_id  (2'd3),
    .sym_valid   (sym_valid[3]),
    .sym_data    (sym_data[3]),
    .sym_beam    (sym_beam[3]),
    .sym_credit  (sym_credit[3]),
    .smp_valid   (smp_valid[3]),
    .smp_data    (smp_data[3]),
    .smp_dwell   (smp_dwell[3]),
    .tod_time    (tod_time),
    .dwell_valid (dwell_valid[3]),
    .dwell_beam  (dwell_beam[3]),
    .stamp_valid (stamp_valid[3]),
    .stamp_beam  (stamp_beam[3]),
    .stamp_time  (stamp_time[3]),
    .stamp_phase (stamp_phase[3]),
    .corr_valid  (corr_valid[3]),
    .corr_beam   (corr_beam[3]),
    .corr_rate   (corr_rate[3]),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ready   (reg_ready[3]),
    .reg_rdata   (reg_rdata[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (channel_scan[3]),
    .scan_out    (channel_scan[4])
  );

  // sample pin registers
  output_station u_output_station0 (
    .clk       (clk),
    .rst_n     (output_rst_n[0]),
    .smp_valid (smp_valid[0]),
    .smp_data  (smp_data[0]),
    .smp_dwell (smp_dwell[0]),
    .ps_valid  (ps0_valid),
    .ps_data   (ps0_data),
    .ps_dwell  (ps0_dwell)
  );

  output_station u_output_station1 (
    .clk       (clk),
    .rst_n     (output_rst_n[1]),
    .smp_valid (smp_valid[1]),
    .smp_data  (smp_data[1]),
    .smp_dwell (smp_dwell[1]),
    .ps_valid  (ps1_valid),
    .ps_data   (ps1_data),
    .ps_dwell  (ps1_dwell)
  );

  output_station u_output_station2 (
    .clk       (clk),
    .rst_n     (output_rst_n[2]),
    .smp_valid (smp_valid[2]),
    .smp_data  (smp_data[2]),
    .smp_dwell (smp_dwell[2]),
    .ps_valid  (ps2_valid),
    .ps_data   (ps2_data),
    .ps_dwell  (ps2_dwell)
  );

  output_station u_output_station3 (
    .clk       (clk),
    .rst_n     (output_rst_n[3]),
    .smp_valid (smp_valid[3]),
    .smp_data  (smp_data[3]),
    .smp_dwell (smp_dwell[3]),
    .ps_valid  (ps3_valid),
    .ps_data   (ps3_data),
    .ps_dwell  (ps3_dwell)
  );

endmodule
