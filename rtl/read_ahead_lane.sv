// Read-ahead lane of one beam
module read_ahead_lane
  import bae_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,

  // assignment to a beam
  input  logic                                        load,
  input  logic [2:0]                                  load_beam,
  input  logic [POINTER_BITS-1:0]                     load_pointer,
  input  logic                                        drop,
  output logic [2:0]                                  beam,
  output logic                                        live,

  // SRAM reads
  input  logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0]  write_pointer,
  output logic                                        request,
  output logic [8:0]                                  request_address,
  input  logic                                        grant,
  input  logic                                        land,
  input  logic [31:0]                                 land_data,

  // oldest symbols for consumption
  input  logic [1:0]                                  take,
  output logic [2:0]                                  count,
  output logic [2:0][31:0]                            oldest
);

  localparam int DEPTH = 4;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0]              head;
  logic [2:0]              fill;
  logic [1:0]              tail;
  logic [31:0]             slot [DEPTH];
  logic                    room;
  logic                    unread;

  // Ask for a symbol while a slot is free or freed now and the FIFO holds one
  // not yet read. A lane being loaded asks for nothing, since a read granted
  // now would land after the load as a stale symbol.
  assign room = fill != 3'(DEPTH) || take != 2'd0;
  assign unread = read_pointer != write_pointer[beam];
  assign request = live && !load && room && unread;
  assign request_address = {beam[1:0], read_pointer[POINTER_BITS-2:0]};

  // track reads in flight, landed symbols and consumption
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= '0;
      live <= 1'b0;
      read_pointer <= '0;
      head <= '0;
      count <= '0;
      fill <= '0;
    end else if (load) begin
      beam <= load_beam;
      live <= 1'b1;
      read_pointer <= load_pointer;
      count <= '0;
      fill <= '0;
    end else begin
      if (drop) begin
        live <= 1'b0;
      end
      if (grant) begin
        read_pointer <= read_pointer + 1'b1;
      end
      head <= head + take;
      count <= count + 3'(land) - 3'(take);
      fill <= fill + 3'(grant) - 3'(take);
    end
  end

  // slots, each loaded through its own clock gate
  assign tail = head + count[1:0];

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_value;

    // The gate stays open in reset, because a simulator that acts on reset
    // edges alone would leave these registers unset after a reset that starts low.
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~rst_n | (land && tail == 2'(s))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_value <= '0;
      end else begin
        slot_value <= land_data;
      end
    end

    assign slot[s] = slot_value;
  end

  // three oldest symbols
  for (genvar o = 0; o < 3; o++) begin : g_oldest
    assign oldest[o] = slot[head + 2'(o)];
  end

endmodule
