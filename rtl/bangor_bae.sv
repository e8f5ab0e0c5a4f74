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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
