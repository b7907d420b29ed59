// Gain-phase matrix, DC offset and rounding to the DAC port registers.
module mod_iqcomp (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] i_in,
  input  logic [63:0] q_in,
  input  logic [3:0]  frame_in,
  input  logic [11:0] gain_ii,
  input  logic [11:0] gain_iq,
  input  logic [11:0] gain_qi,
  input  logic [11:0] gain_qq,
  input  logic [11:0] offset_i,
  input  logic [11:0] offset_q,
  output logic [47:0] dac_i,
  output logic [47:0] dac_q,
  output logic        dac_frame
);

  localparam int DIGITS = 6;
  localparam int WIDTH = 29;
  localparam int ROWS = 2 * DIGITS + 2;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // All but the last carry-save level fit stage 1 behind the Booth select.
  localparam int LEVELS = levels_to_two(ROWS);
  localparam int EARLY_LEVELS = LEVELS - 1;
  localparam int HELD_ROWS = rows_after(ROWS, EARLY_LEVELS);

  // Every partial product row and the bias row carry their sign bit
  // inverted. This constant takes back what the inversions add and holds the
  // rounding half of the final shift.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(8192 - 32'h0200_0000 - 2 * 32'h0555_0000);

  // Radix-4 Booth digit as {negate, two, one}, with code 111 taken as +0.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2] & ~(bits[1] & bits[0]), two, one};
  endfunction

  // Digit times sample, ones' complement when negative, sign bit inverted.
  function automatic logic [16:0] booth_row(input logic [15:0] sample, input logic [2:0] digit);
    logic [17:0] flipped;
    logic [16:0] signed_row;
    flipped = {sample[15], sample, 1'b0} ^ {18{digit[2]}};
    signed_row = ({17{digit[0]}} & flipped[17:1]) | ({17{digit[1]}} & flipped[16:0]);
    return {~signed_row[16], signed_row[15:0]};
  endfunction

  // Digits of a gain as six {negate, two, one} groups.
  function automatic logic [DIGITS-1:0][2:0] booth_digits(input logic [11:0] gain);
    logic [12:0] padded;
    logic [DIGITS-1:0][2:0] digits;
    padded = {gain, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      digits[j] = booth_digit(padded[2*j +: 3]);
    end
    return digits;
  endfunction

  // The +1 that each negative row needs, summed over the six rows.
  function automatic logic [11:0] negate_weights(input logic [DIGITS-1:0][2:0] digits);
    logic [11:0] weights;
    weights = '0;
    for (int j = 0; j < DIGITS; j++) begin
      weights[2*j] = digits[j][2];
    end
    return weights;
  endfunction

  // GAIN DIGITS AND BIAS
  // Digits are registered so that their wide fanout starts from a flop, which
  // delays a new gain by one clock. The bias holds the offset above bit 14 and
  // the +1 of the negative rows below it, a sum that never reaches bit 14.
  // Cleared digits and bias leave only the sign terms that CORRECTION
  // cancels, so the matrix gives 0 after reset.
  logic [3:0][DIGITS-1:0][2:0] digits;
  logic [25:0]                 bias_i;
  logic [25:0]                 bias_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      digits <= '0;
      bias_i <= '0;
      bias_q <= '0;
    end else begin
      digits[0] <= booth_digits(gain_ii);
      digits[1] <= booth_digits(gain_iq);
      digits[2] <= booth_digits(gain_qi);
      digits[3] <= booth_digits(gain_qq);
      bias_i <= {offset_i, 14'(negate_weights(booth_digits(gain_ii))) + 14'(negate_weights(booth_digits(gain_iq)))};
      bias_q <= {offset_q, 14'(negate_weights(booth_digits(gain_qi))) + 14'(negate_weights(booth_digits(gain_qq)))};
    end
  end

  // FRAME FLAG
  logic frame_first;
  logic frame_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_first <= 1'b0;
      frame_second <= 1'b0;
      dac_frame <= 1'b0;
    end else begin
      frame_first <= |frame_in;
      frame_second <= frame_first;
      dac_frame <= frame_second;
    end
  end

  // MATRIX, PER LANE AND RAIL
  // Rail 0 is dac_i with gains ii and iq, rail 1 is dac_q with gains qi and
  // qq. Stage 1 forms the rows and the first carry-save levels, stage 2 the
  // last level, stage 3 the final adder and the saturation.
  logic [1:0][3:0][11:0] clipped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
      logic [WIDTH-1:0] products [ROWS];
      logic [WIDTH-1:0] held [HELD_ROWS];
      logic [14:0]      low_sum;
      logic [14:0]      upper [2];      // bits 28:14 of the two last rows
      logic             low_carry;
      logic [14:0]      rounded;
      logic [25:0]      bias;

      assign bias = rail == 0 ? bias_i : bias_q;

      // Partial product rows
      // The I and Q rows of one digit position sit next to each other.
      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        logic [16:0] from_i;
        logic [16:0] from_q;
        assign from_i = booth_row(i_in[16*lane +: 16], digits[2 * rail][j]);
        assign from_q = booth_row(q_in[16*lane +: 16], digits[2 * rail + 1][j]);
        assign products[2 * j] = WIDTH'(from_i) << (2 * j);
        assign products[2 * j + 1] = WIDTH'(from_q) << (2 * j);
      end
      assign products[ROWS - 2] = WIDTH'({~bias[25], bias[24:0]});
      assign products[ROWS - 1] = CORRECTION;

      // Carry-save levels
      // Level 0 holds the products. The stage register takes the rows of
      // level EARLY_LEVELS and feeds the level after it.
      for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [WIDTH-1:0] rows [rows_after(ROWS, level)];

        if (level == 0) begin : g_products
          assign rows = products;
        end else begin : g_compress
          localparam int COUNT = rows_after(ROWS, level - 1);
          localparam int GROUPS = COUNT / 3;
          logic [WIDTH-1:0] operand [COUNT];

          if (level - 1 == EARLY_LEVELS) begin : g_held
            assign operand = held;
          end else begin : g_wire
            assign operand = g_level[level - 1].rows;
          end

          for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            assign a = operand[3 * group];
            assign b = operand[3 * group + 1];
            assign c = operand[3 * group + 2];
            assign rows[2 * group] = a ^ b ^ c;
            assign rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          end

          for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign rows[row - GROUPS] = operand[row];
          end
        end
      end

      // Carry of the dropped bits
      // Bits below 14 are dropped by the shift and only their carry is kept.
      assign low_sum = 15'(g_level[LEVELS].rows[0][13:0]) + 15'(g_level[LEVELS].rows[1][13:0]);

      always_ff @(posedge clk) begin
        if (rst) begin
          for (int row = 0; row < HELD_ROWS; row++) begin
            held[row] <= '0;
          end
          upper[0] <= '0;
          upper[1] <= '0;
          low_carry <= 1'b0;
        end else begin
          held <= g_level[EARLY_LEVELS].rows;
          upper[0] <= g_level[LEVELS].rows[0][WIDTH-1:14];
          upper[1] <= g_level[LEVELS].rows[1][WIDTH-1:14];
          low_carry <= low_sum[14];
        end
      end

      // Final adder
      assign rounded = upper[0] + upper[1] + 15'(low_carry);

      // Saturation to 12 bits
      logic fits;

      assign fits = (rounded[14:11] == {4{rounded[11]}});
      assign clipped[rail][lane] = fits ? rounded[11:0] : {rounded[14], {11{~rounded[14]}}};
    end
  end

  // DAC PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= clipped[0];
      dac_q <= clipped[1];
    end
  end

endmodule
