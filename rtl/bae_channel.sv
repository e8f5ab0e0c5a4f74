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
  input  logic [47:0] tod_time,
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
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
