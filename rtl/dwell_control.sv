// Dwell control and symbol history
module dwell_control
  import bae_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        channel_enable,

  // dwell commands
  input  logic                                        dwell_valid,
  input  logic [2:0]                                  dwell_beam,

  // active beam and its NCO
  output logic [2:0]                                  active_beam,
  output logic                                        dwell_active,
  input  logic                                        active_strobe,
  input  logic [MU_BITS-1:0]                          active_mu,
  output logic                                        marker,

  // beam FIFOs
  input  logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0]  write_pointer,
  input  logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0]  consume_pointer,
  input  logic [CHANNEL_BEAMS-1:0]                    flush,
  output logic [1:0]                                  read_enable,
  output logic [1:0][8:0]                             read_address,
  input  logic [1:0][31:0]                            read_data,
  output logic [2:0]                                  consume_beam,
  output logic [1:0]                                  consume_count,
  output logic [1:0]                                  underrun_count,

  // interpolator input, tag is {valid, marker, guard, beam}
  output logic [3:0][31:0]                            history,
  output logic [MU_BITS-1:0]                          history_mu,
  output logic [5:0]                                  history_tag
);

  localparam int COUNT_BITS = $clog2(DWELL_LEAD);

  logic                         command_valid;
  logic [2:0]                   command_beam;
  logic                         pending;
  logic [2:0]                   pending_beam;
  logic                         pending_same;
  logic [COUNT_BITS-1:0]        countdown;
  logic                         started;
  logic [2:0]                   started_beam;
  logic                         waiting;
  logic                         lane_active;
  logic                         start;
  logic                         same_beam;
  logic                         waiting_now;
  logic                         guard;

  logic [1:0]                   lane_load;
  logic [1:0]                   lane_drop;
  logic [1:0][2:0]              lane_load_beam;
  logic [1:0][POINTER_BITS-1:0] lane_load_pointer;
  logic [1:0][2:0]              lane_beam;
  logic [1:0]                   lane_live;
  logic [1:0]                   lane_request;
  logic [1:0][8:0]              lane_address;
  logic [1:0]                   lane_grant;
  logic [1:0]                   lane_land;
  logic [1:0][31:0]             lane_land_data;
  logic [1:0][1:0]              lane_take;
  logic [1:0][2:0]              lane_count;
  logic [1:0][2:0][31:0]        lane_oldest;
  logic [POINTER_BITS-1:0]      command_pointer;

  logic [1:0]                   granted_lane;
  logic [1:0]                   issued_valid;
  logic [1:0]                   issued_lane;
  logic [1:0]                   captured_valid;
  logic [1:0]                   captured_lane;

  logic                         consume_valid;
  logic                         consume_start;
  logic                         consume_strobe;
  logic                         consume_marker;
  logic                         consume_guard;
  logic [MU_BITS-1:0]           consume_mu;
  logic [1:0]                   needed;
  logic [2:0]                   available;
  logic [2:0][31:0]             oldest;
  logic [2:0][31:0]             symbol;
  logic [3:0][31:0]             history_next;
  logic                         history_clk;

  // command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_beam <= '0;
    end else begin
      command_valid <= dwell_valid && channel_enable;
      command_beam <= dwell_beam;
    end
  end

  // A command that reaches the ports in the cycle before a start replaces
  // the waiting dwell, so the start is held off by the registered command.
  assign start = pending && countdown == '0 && !command_valid;
  assign active_beam = start ? pending_beam : started_beam;
  assign dwell_active = channel_enable && (started || start);
  assign waiting_now = start || waiting;
  assign marker = dwell_active && waiting_now && active_strobe;
  assign guard = waiting_now && !active_strobe;
  assign same_beam = started && command_beam == started_beam;

  // waiting command, active dwell and its first strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_beam <= '0;
      pending_same <= 1'b0;
      countdown <= '0;
      started <= 1'b0;
      started_beam <= '0;
      waiting <= 1'b0;
      lane_active <= 1'b0;
    end else if (!channel_enable) begin
      pending <= 1'b0;
      started <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (command_valid) begin
        pending <= 1'b1;
        pending_beam <= command_beam;
        pending_same <= same_beam;
        countdown <= COUNT_BITS'(DWELL_LEAD - 2);
      end else if (start) begin
        pending <= 1'b0;
      end else if (pending) begin
        countdown <= countdown - 1'b1;
      end
      if (start) begin
        started <= 1'b1;
        started_beam <= pending_beam;
      end
      if (start && !pending_same) begin
        lane_active <= !lane_active;
      end
      waiting <= waiting_now && !active_strobe;
    end
  end

  // first symbols of a new beam start from its oldest
  assign command_pointer = flush[command_beam] ? '0 : consume_pointer[command_beam];

  // Two lanes read ahead: the active beam's and the waiting dwell's. A new
  // beam loads the waiting lane, a start drops the old active lane, and a
  // flush restarts the lane that holds the flushed beam.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic waiting_lane;
    logic command_load;
    logic command_drop;
    logic start_drop;
    logic flush_load;

    assign waiting_lane = lane_active != 1'(l);
    assign command_load = command_valid && !same_beam && waiting_lane;
    assign command_drop = command_valid && same_beam && waiting_lane;
    assign start_drop = start && !pending_same && !waiting_lane;
    assign flush_load = lane_live[l] && flush[lane_beam[l]];

    assign lane_drop[l] = !channel_enable || command_drop || start_drop;
    assign lane_load[l] = !lane_drop[l] && (command_load || flush_load);
    assign lane_load_beam[l] = command_load ? command_beam : lane_beam[l];
    assign lane_load_pointer[l] = command_load ? command_pointer : '0;
    assign lane_take[l] = waiting_lane ? 2'd0 : consume_count;
    assign lane_land[l] = captured_valid[lane_beam[l][2]] && captured_lane[lane_beam[l][2]] == 1'(l);
    assign lane_land_data[l] = read_data[lane_beam[l][2]];
    assign lane_grant[l] = lane_request[l] && granted_lane[lane_beam[l][2]] == 1'(l);

    read_ahead_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .load            (lane_load[l]),
      .load_beam       (lane_load_beam[l]),
      .load_pointer    (lane_load_pointer[l]),
      .drop            (lane_drop[l]),
      .beam            (lane_beam[l]),
      .live            (lane_live[l]),
      .write_pointer   (write_pointer),
      .request         (lane_request[l]),
      .request_address (lane_address[l]),
      .grant           (lane_grant[l]),
      .land            (lane_land[l]),
      .land_data       (lane_land_data[l]),
      .take            (lane_take[l]),
      .count           (lane_count[l]),
      .oldest          (lane_oldest[l])
    );
  end

  // one read per SRAM, the active lane first
  for (genvar g = 0; g < 2; g++) begin : g_port
    logic [1:0] hit;

    assign hit[0] = lane_request[0] && lane_beam[0][2] == 1'(g);
    assign hit[1] = lane_request[1] && lane_beam[1][2] == 1'(g);
    assign granted_lane[g] = &hit ? lane_active : hit[1];
    assign read_enable[g] = |hit;
    assign read_address[g] = lane_address[granted_lane[g]];
  end

  // Reads in flight carry their lane. One issued in the cycle before its
  // lane is loaded again is dropped, later ones lose to the load itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= '0;
      issued_lane <= '0;
      captured_valid <= '0;
      captured_lane <= '0;
    end else begin
      issued_valid <= read_enable;
      issued_lane <= granted_lane;
      captured_valid[0] <= issued_valid[0] && !lane_load[issued_lane[0]];
      captured_valid[1] <= issued_valid[1] && !lane_load[issued_lane[1]];
      captured_lane <= issued_lane;
    end
  end

  // consume stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_valid <= 1'b0;
      consume_start <= 1'b0;
      consume_strobe <= 1'b0;
      consume_marker <= 1'b0;
      consume_guard <= 1'b0;
      consume_beam <= '0;
      consume_mu <= '0;
    end else begin
      consume_valid <= dwell_active;
      consume_start <= start;
      consume_strobe <= active_strobe;
      consume_marker <= marker;
      consume_guard <= guard;
      consume_beam <= active_beam;
      consume_mu <= active_mu;
    end
  end

  // take two symbols at a start and one at a strobe, zeros when missing
  assign needed = !consume_valid ? 2'd0 : consume_start ? 2'd2 + 2'(consume_strobe) : 2'(consume_strobe);
  assign available = lane_count[lane_active];
  assign oldest = lane_oldest[lane_active];
  assign consume_count = 3'(needed) < available ? needed : available[1:0];
  assign underrun_count = needed - consume_count;

  for (genvar j = 0; j < 3; j++) begin : g_symbol
    assign symbol[j] = available > 3'(j) ? oldest[j] : '0;
  end

  // load or shift the history
  always_comb begin
    case ({consume_start, consume_strobe})
      2'b11: history_next = {symbol[2], symbol[1], symbol[0], 32'd0};
      2'b10: history_next = {symbol[1], symbol[0], 64'd0};
      default: history_next = {symbol[0], history[3:1]};
    endcase
  end

  // The gate stays open in reset, because a simulator that acts on reset
  // edges alone would leave these registers unset after a reset that starts low.
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (~rst_n | (needed != 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  // interpolator stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_mu <= '0;
      history_tag <= '0;
    end else begin
      history_mu <= consume_mu;
      history_tag <= {consume_valid, consume_marker, consume_guard, consume_beam};
    end
  end

endmodule
