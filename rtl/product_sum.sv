// Sum of two products in carry-save form
module product_sum #(
  parameter int GAIN_WIDTH = 17,
  parameter int OPERAND_WIDTH = 21,
  parameter int SUM_WIDTH = 39,
  parameter bit SUBTRACT = 1'b1
) (
  input  logic [GAIN_WIDTH-1:0]           first_gain,
  input  logic [GAIN_WIDTH+1:0]           first_triple,
  input  logic signed [OPERAND_WIDTH-1:0] first_operand,
  input  logic [GAIN_WIDTH-1:0]           second_gain,
  input  logic [GAIN_WIDTH+1:0]           second_triple,
  input  logic signed [OPERAND_WIDTH-1:0] second_operand,
  output logic [SUM_WIDTH-1:0]            sum,
  output logic [SUM_WIDTH-1:0]            carry
);

  // Radix-8 Booth digits of each operand pick 0, 1, 2, 3 or 4 times its gain,
  // with three times the gain supplied from outside. Each product gives one
  // row per digit, and a constant row and the last row's rounding follow.
  localparam int DIGITS = (OPERAND_WIDTH + 2) / 3;
  localparam int ROW_WIDTH = GAIN_WIDTH + 3;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int LEVELS = 12;

  typedef logic [SUM_WIDTH-1:0] row_t;

  // constant left by inverting each row's sign bit in place of its extension
  function automatic row_t sign_constant();
    row_t total;
    total = '0;
    for (int i = 0; i < 2 * DIGITS; i++) begin
      total = total - (SUM_WIDTH'(1) << (ROW_WIDTH - 1 + 3 * (i % DIGITS)));
    end
    return total;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  // Rows of operand times gain, negated when minus is set. The +1 of a
  // negated row rides in the free low bits of the next row.
  function automatic void booth_rows(
    input  logic [GAIN_WIDTH-1:0]           gain,
    input  logic [GAIN_WIDTH+1:0]           triple,
    input  logic signed [OPERAND_WIDTH-1:0] operand,
    input  logic                            minus,
    output row_t [DIGITS-1:0]               rows,
    output logic                            last_round
  );
    logic [3*DIGITS:0] digits;
    logic              round;
    digits = (3 * DIGITS + 1)'($signed({operand, 1'b0}));
    round = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [3:0]           digit;
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] row;
      logic                 negative;
      digit = digits[3*i +: 4];
      case (digit)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = ROW_WIDTH'(gain);
        4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = ROW_WIDTH'(gain) << 1;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = ROW_WIDTH'(triple);
        4'b0111, 4'b1000: magnitude = ROW_WIDTH'(gain) << 2;
        default: magnitude = '0;
      endcase
      negative = (digit[3] ^ minus) & (digit != 4'b0000) & (digit != 4'b1111);
      row = negative ? ~magnitude : magnitude;
      rows[i] = SUM_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (3 * i);
      if (i > 0) begin
        rows[i][3*i-3] = round;
      end
      round = negative;
    end
    last_round = round;
  endfunction

  // word-level 3:2 compression down to two rows
  function automatic void compress(
    input  row_t [ROWS-1:0] rows,
    output row_t            total,
    output row_t            shifted
  );
    row_t [ROWS-1:0] level;
    int              count;
    level = rows;
    count = ROWS;
    for (int step = 0; step < LEVELS; step++) begin
      if (count > 2) begin
        row_t [ROWS-1:0] next_level;
        int              next_count;
        next_level = '0;
        next_count = 0;
        for (int i = 0; i < ROWS; i += 3) begin
          if (i + 2 < count) begin
            next_level[next_count] = level[i] ^ level[i+1] ^ level[i+2];
            next_level[next_count+1] = ((level[i] & level[i+1]) | (level[i] & level[i+2]) | (level[i+1] & level[i+2])) << 1;
            next_count += 2;
          end else begin
            for (int j = i; j < i + 2; j++) begin
              if (j < count) begin
                next_level[next_count] = level[j];
                next_count += 1;
              end
            end
          end
        end
        level = next_level;
        count = next_count;
      end
    end
    total = level[0];
    shifted = level[1];
  endfunction

  row_t [DIGITS-1:0] first_rows;
  row_t [DIGITS-1:0] second_rows;
  logic              first_round;
  logic              second_round;

  always_comb begin
    booth_rows(first_gain, first_triple, first_operand, 1'b0, first_rows, first_round);
    booth_rows(second_gain, second_triple, second_operand, SUBTRACT, second_rows, second_round);
    compress({first_rows, second_rows, SIGN_CONSTANT, SUM_WIDTH'(first_round) << (3 * DIGITS - 3), SUM_WIDTH'(second_round) << (3 * DIGITS - 3)}, sum, carry);
  end

endmodule
