// Channel partition
module bae_channel
  import bae_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  channel_id,

  // symbol link
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [2:0]  sym_beam,
  output logic        sym_credit,

  // samples
  output logic        smp_valid,
  output logic [36:0] smp_data,
  output logic        smp_dwell,

  // time and dwell
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] tod_time,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        dwell_valid,
  input  logic [2:0]  dwell_beam,

  // loop
  output logic        stamp_valid,
  output logic [2:0]  stamp_beam,
  output logic [31:0] stamp_time,
  output logic [7:0]  stamp_phase,
  input  logic        corr_valid,
  input  logic [2:0]  corr_beam,
  input  logic [15:0] corr_rate,

  // register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic                                      channel_enable;
  logic [WINDOW_BITS-1:0]                    rate_window;
  logic [CHANNEL_BEAMS-1:0]                  beam_enable;
  logic [CHANNEL_BEAMS-1:0]                  flush;
  logic [CHANNEL_BEAMS-1:0][PHASE_BITS-1:0]  nominal_rate;
  logic [2:0]                                read_beam;
  logic [POINTER_BITS-1:0]                   level;
  logic [ACC_BITS-1:0]                       accumulator;

  logic                                      head_valid;
  logic [2:0]                                head_beam;
  logic [31:0]                               head_data;
  logic                                      head_pop;
  logic                                      stall;
  logic                                      discard;
  logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0] write_pointer;
  logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0] consume_pointer;
  logic [1:0]                                read_enable;
  logic [1:0][8:0]                           read_address;
  logic [1:0][31:0]                          read_data;

  logic [2:0]                                active_beam;
  logic                                      dwell_active;
  logic                                      active_strobe;
  logic [MU_BITS-1:0]                        active_mu;
  logic                                      marker;
  logic [2:0]                                consume_beam;
  logic [1:0]                                consume_count;
  logic [1:0]                                underrun_count;
  logic [3:0][31:0]                          history;
  logic [MU_BITS-1:0]                        history_mu;
  logic [5:0]                                history_tag;
  logic [1:0][20:0]                          result;
  logic [5:0]                                result_tag;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // register bus slave
  channel_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .channel_id     (channel_id),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .channel_enable (channel_enable),
    .rate_window    (rate_window),
    .beam_enable    (beam_enable),
    .flush          (flush),
    .nominal_rate   (nominal_rate),
    .read_beam      (read_beam),
    .level          (level),
    .accumulator    (accumulator),
    .dwell_active   (dwell_active),
    .active_beam    (active_beam),
    .underrun_beam  (consume_beam),
    .underrun_count (underrun_count),
    .head_beam      (head_beam),
    .stall          (stall),
    .discard        (discard)
  );

  // symbol path into the beam FIFOs
  link_receiver u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_beam   (sym_beam),
    .sym_credit (sym_credit),
    .head_valid (head_valid),
    .head_beam  (head_beam),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  beam_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_beam       (head_beam),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .stall           (stall),
    .discard         (discard),
    .beam_enable     (beam_enable),
    .flush           (flush),
    .consume_beam    (consume_beam),
    .consume_count   (consume_count),
    .write_pointer   (write_pointer),
    .consume_pointer (consume_pointer),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .level_beam      (read_beam),
    .level           (level)
  );

  // symbol clocks
  nco_bank u_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .nominal_rate     (nominal_rate),
    .rate_window      (rate_window),
    .corr_valid       (corr_valid),
    .corr_beam        (corr_beam),
    .corr_rate        (corr_rate),
    .active_beam      (active_beam),
    .active_strobe    (active_strobe),
    .active_mu        (active_mu),
    .read_beam        (read_beam),
    .read_accumulator (accumulator)
  );

  // dwells, read-ahead and history
  dwell_control u_dwell (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .channel_enable  (channel_enable),
    .dwell_valid     (dwell_valid),
    .dwell_beam      (dwell_beam),
    .active_beam     (active_beam),
    .dwell_active    (dwell_active),
    .active_strobe   (active_strobe),
    .active_mu       (active_mu),
    .marker          (marker),
    .write_pointer   (write_pointer),
    .consume_pointer (consume_pointer),
    .flush           (flush),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .consume_beam    (consume_beam),
    .consume_count   (consume_count),
    .underrun_count  (underrun_count),
    .history         (history),
    .history_mu      (history_mu),
    .history_tag     (history_tag)
  );

  // samples
  farrow_interpolator u_farrow (
    .clk     (clk),
    .rst_n   (rst_n),
    .history (history),
    .mu      (history_mu),
    .tag_in  (history_tag),
    .result  (result),
    .tag_out (result_tag)
  );

  sample_formatter u_formatter (
    .clk        (clk),
    .rst_n      (rst_n),
    .channel_id (channel_id),
    .result     (result),
    .tag        (result_tag),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_dwell  (smp_dwell)
  );

  // stamps, the local time of day is the broadcast registered once
  stamp_unit u_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .tod_time    (tod_time[STAMP_BITS-1:0]),
    .marker      (marker),
    .beam        (active_beam),
    .residue     (active_mu[MU_BITS-1 -: RESIDUE_BITS]),
    .stamp_valid (stamp_valid),
    .stamp_beam  (stamp_beam),
    .stamp_time  (stamp_time),
    .stamp_phase (stamp_phase)
  );

endmodule
