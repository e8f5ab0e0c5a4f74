// Beam FIFOs in two SRAMs
module beam_fifo
  import bae_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,

  // landing FIFO head
  input  logic                                        head_valid,
  input  logic [2:0]                                  head_beam,
  input  logic [31:0]                                 head_data,
  output logic                                        head_pop,
  output logic                                        stall,
  output logic                                        discard,

  // beam enables and flushes
  input  logic [CHANNEL_BEAMS-1:0]                    beam_enable,
  input  logic [CHANNEL_BEAMS-1:0]                    flush,

  // consumption by the interpolator
  input  logic [2:0]                                  consume_beam,
  input  logic [1:0]                                  consume_count,

  // read-ahead
  output logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0]  write_pointer,
  output logic [CHANNEL_BEAMS-1:0][POINTER_BITS-1:0]  consume_pointer,
  input  logic [1:0]                                  read_enable,
  input  logic [1:0][8:0]                             read_address,
  output logic [1:0][31:0]                            read_data,

  // level of one beam for the register bus
  input  logic [2:0]                                  level_beam,
  output logic [POINTER_BITS-1:0]                     level
);

  logic                    write;
  logic [POINTER_BITS-1:0] head_level;
  logic                    head_taken;
  logic                    head_full;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] consume_pointer_next;
  logic [POINTER_BITS-1:0] level_taken;
  logic [POINTER_BITS-1:0] head_write_pointer;

  // A symbol consumed in the previous cycle is still counted in the
  // pointers, so its count is taken off here to give the level of this cycle.
  assign head_write_pointer = write_pointer[head_beam];
  assign head_level = head_write_pointer - consume_pointer[head_beam];
  assign head_taken = consume_count != 2'd0 && consume_beam == head_beam;
  assign head_full = head_level[POINTER_BITS-1] && !head_taken;

  // write, discard or stall the landing head
  assign write = head_valid && beam_enable[head_beam] && !head_full;
  assign discard = head_valid && !beam_enable[head_beam];
  assign stall = head_valid && beam_enable[head_beam] && head_full;
  assign head_pop = write || discard;

  // advance the pointers of the written and the consumed beam
  assign write_pointer_next = head_write_pointer + 1'b1;
  assign consume_pointer_next = consume_pointer[consume_beam] + POINTER_BITS'(consume_count);

  for (genvar b = 0; b < CHANNEL_BEAMS; b++) begin : g_beam
    logic [POINTER_BITS-1:0] written;
    logic [POINTER_BITS-1:0] consumed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
        consumed <= '0;
      end else if (flush[b]) begin
        written <= '0;
        consumed <= '0;
      end else begin
        if (write && head_beam == 3'(b)) begin
          written <= write_pointer_next;
        end
        if (consume_count != 2'd0 && consume_beam == 3'(b)) begin
          consumed <= consume_pointer_next;
        end
      end
    end

    assign write_pointer[b] = written;
    assign consume_pointer[b] = consumed;
  end

  // beams 0 to 3 in one SRAM, 4 to 7 in the other
  for (genvar g = 0; g < 2; g++) begin : g_sram
    sram_2p_512x32 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .write_enable  (write && head_beam[2] == 1'(g)),
      .write_address ({head_beam[1:0], head_write_pointer[POINTER_BITS-2:0]}),
      .write_data    (head_data),
      .read_enable   (read_enable[g]),
      .read_address  (read_address[g]),
      .read_data     (read_data[g])
    );
  end

  // level for the register bus, net of this cycle's consumption and flush
  assign level_taken = consume_beam == level_beam ? POINTER_BITS'(consume_count) : '0;
  assign level = flush[level_beam] ? '0 : write_pointer[level_beam] - consume_pointer[level_beam] - level_taken;

endmodule
