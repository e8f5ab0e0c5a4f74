// AXI4-Lite slave
module axi_lite_slave (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // AXI4-Lite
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

  // access forwarded to the core
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_ok,
  input  logic        response_ready,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic address_phase;
  logic idle;
  logic take_write;
  logic take_read;
  logic answer;
  logic error;
  logic write_owed;
  logic read_owed;
  logic both_rst_n;
  logic hold_first;
  logic hold_second;
  logic slave_rst_n;
  logic core_up;

  // Assert the slave's own reset on an aclk edge too. The core samples the
  // request and its payload on every clk edge, so they must never change
  // while a clear is in flight. Only with both resets asserted, as at power-up,
  // does the assertion pass at once: the core then samples nothing.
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

  // pass the reset pin in test mode so scan controls the reset
  assign slave_rst_n = test_mode ? aclk_rst_n : hold_second;

  // core reset state on aclk
  sync_2ff u_core_state (
    .clk   (aclk),
    .rst_n (slave_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  assign idle = ~address_phase & ~request & ~write_owed & ~read_owed;
  assign take_write = idle & core_up & s_axi_awvalid & s_axi_wvalid;
  assign take_read = idle & core_up & s_axi_arvalid & ~take_write;

  // A core reset ends a forwarded access with SLVERR.
  assign answer = request & (response_ready | ~core_up);

  // accept one access, the write first
  always_ff @(posedge aclk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      address_phase <= 1'b0;
    end else begin
      address_phase <= take_write | take_read;
    end
  end

  // hold the access for the core until it answers
  always_ff @(posedge aclk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe_ok <= 1'b0;
    end else if (take_write) begin
      request <= 1'b1;
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      request_strobe_ok <= s_axi_wstrb == 4'hF;
    end else if (take_read) begin
      request <= 1'b1;
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end else if (answer) begin
      request <= 1'b0;
    end
  end

  // responses owed to the master
  always_ff @(posedge aclk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      write_owed <= 1'b0;
      read_owed <= 1'b0;
      s_axi_rdata <= '0;
      error <= 1'b0;
    end else begin
      if (answer) begin
        write_owed <= request_write;
        read_owed <= ~request_write;
        error <= response_error | ~core_up;
      end else begin
        if (s_axi_bready) begin
          write_owed <= 1'b0;
        end
        if (s_axi_rready) begin
          read_owed <= 1'b0;
        end
      end
      if (answer & ~request_write) begin
        s_axi_rdata <= response_data;
      end
    end
  end

  // Drop the handshake outputs as soon as the AXI reset asserts. Only the
  // master reads them, so the slave keeps its own copies of the valids.
  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= take_write;
      s_axi_wready <= take_write;
      s_axi_arready <= take_read;
      if (answer) begin
        s_axi_bvalid <= request_write;
        s_axi_rvalid <= ~request_write;
      end else begin
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
        if (s_axi_rready) begin
          s_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};

endmodule
