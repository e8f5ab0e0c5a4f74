// AXI slave against the frozen slave
module reset_mend_slave_miter (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        s_axi_awvalid,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        response_ready,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic        started = 1'b0;
  logic        mode_at_start;
  logic        axi_reset_last = 1'b0;
  logic        axi_reset_before = 1'b0;
  logic        both_rst_n;
  logic        hold_first;
  logic        hold_second;
  logic        slave_rst_n;
  logic        core_up;

  logic        frozen_awready;
  logic        frozen_wready;
  logic        frozen_bvalid;
  logic        held_awready;
  logic        held_wready;
  logic        held_bvalid;
  logic        held_arready;
  logic        held_rvalid;
  logic [1:0]  frozen_bresp;
  logic        frozen_arready;
  logic        frozen_rvalid;
  logic [31:0] frozen_rdata;
  logic [1:0]  frozen_rresp;
  logic        frozen_request;
  logic        frozen_write;
  logic [15:0] frozen_address;
  logic [31:0] frozen_data;
  logic        frozen_strobe_ok;

  logic        mended_awready;
  logic        mended_wready;
  logic        mended_bvalid;
  logic [1:0]  mended_bresp;
  logic        mended_arready;
  logic        mended_rvalid;
  logic [31:0] mended_rdata;
  logic [1:0]  mended_rresp;
  logic        mended_request;
  logic        mended_write;
  logic [15:0] mended_address;
  logic [31:0] mended_data;
  logic        mended_strobe_ok;

  // reset front end of the mended slave
  assign both_rst_n = aclk_rst_n | core_rst_n;

  always_ff @(posedge aclk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      hold_first <= 1'b0;
      hold_second <= 1'b0;
    end else begin
      hold_first <= aclk_rst_n;
      hold_second <= hold_first;
    end
  end

  assign slave_rst_n = test_mode ? aclk_rst_n : hold_second;

  sync_2ff u_core_state (
    .clk   (aclk),
    .rst_n (slave_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // frozen slave behind the front end
  axi_lite_slave_frozen u_frozen (
    .aclk              (aclk),
    .aclk_rst_n        (slave_rst_n),
    .core_rst_n        (core_up),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (held_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (held_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (held_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (frozen_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (held_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (held_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (frozen_rdata),
    .s_axi_rresp       (frozen_rresp),
    .request           (frozen_request),
    .request_write     (frozen_write),
    .request_address   (frozen_address),
    .request_data      (frozen_data),
    .request_strobe_ok (frozen_strobe_ok),
    .response_ready    (response_ready),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  // clear the handshake outputs with the AXI reset pin
  assign frozen_awready = held_awready & aclk_rst_n;
  assign frozen_wready = held_wready & aclk_rst_n;
  assign frozen_arready = held_arready & aclk_rst_n;
  assign frozen_bvalid = held_bvalid & aclk_rst_n;
  assign frozen_rvalid = held_rvalid & aclk_rst_n;

  // mended slave on the same pins
  axi_lite_slave u_mended (
    .aclk              (aclk),
    .aclk_rst_n        (aclk_rst_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (mended_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (mended_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (mended_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (mended_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (mended_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (mended_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (mended_rdata),
    .s_axi_rresp       (mended_rresp),
    .request           (mended_request),
    .request_write     (mended_write),
    .request_address   (mended_address),
    .request_data      (mended_data),
    .request_strobe_ok (mended_strobe_ok),
    .response_ready    (response_ready),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  // start with both resets asserted, as at power-up, and keep the mode
  always_ff @(posedge aclk) begin
    started <= 1'b1;
    if (!started) begin
      mode_at_start <= test_mode;
    end
  end

  formal_assume reset_first (.holds (started | (!aclk_rst_n & !core_rst_n)));
  formal_assume mode_kept (.holds (!started | (test_mode == mode_at_start)));

  // Hold the AXI reset low for at least two aclk edges, well inside its
  // minimum length. A shorter pulse clears the handshake outputs without
  // reaching the rest of the slave.
  always_ff @(posedge aclk) begin
    axi_reset_last <= aclk_rst_n;
    axi_reset_before <= axi_reset_last;
  end

  formal_assume axi_reset_length (.holds (!axi_reset_before | axi_reset_last | !aclk_rst_n));

  // every output equal
  formal_assert awready_equal (.holds (mended_awready == frozen_awready));
  formal_assert wready_equal (.holds (mended_wready == frozen_wready));
  formal_assert arready_equal (.holds (mended_arready == frozen_arready));
  formal_assert bvalid_equal (.holds (mended_bvalid == frozen_bvalid));
  formal_assert bresp_equal (.holds (mended_bresp == frozen_bresp));
  formal_assert rvalid_equal (.holds (mended_rvalid == frozen_rvalid));
  formal_assert rdata_equal (.holds (mended_rdata == frozen_rdata));
  formal_assert rresp_equal (.holds (mended_rresp == frozen_rresp));
  formal_assert request_equal (.holds (mended_request == frozen_request));
  formal_assert write_equal (.holds (mended_write == frozen_write));
  formal_assert address_equal (.holds (mended_address == frozen_address));
  formal_assert data_equal (.holds (mended_data == frozen_data));
  formal_assert strobe_equal (.holds (mended_strobe_ok == frozen_strobe_ok));

endmodule
