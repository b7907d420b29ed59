// Fractional-delay FIR on Q with the matched delay on I.
module mod_skew_fir #(
  parameter int SKEW_TAPS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [63:0]             i_in,
  input  logic [63:0]             q_in,
  input  logic [3:0]              frame_in,
  input  logic [SKEW_TAPS*12-1:0] coef,
  output logic [63:0]             i_out,
  output logic [63:0]             q_out,
  output logic [3:0]              frame_out
);

  localparam int REFERENCE = (SKEW_TAPS - 1) / 2;
  localparam int HISTORY = SKEW_TAPS - 1;
  localparam int DIGITS = 6;
  localparam int WIDTH = 31;
  localparam int ROWS = DIGITS * SKEW_TAPS + 2;

  // Rows left after some levels of 3:2 compression.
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

  // Five carry-save levels fit stage 1 behind the Booth select and the wide
  // fan-out of the digits and samples. Stage 2 takes the other levels and the
  // carry out of the dropped bits, stage 3 the final adder and saturation.
  localparam int LEVELS = levels_to_two(ROWS);
  localparam int EARLY_LEVELS = (LEVELS - 1 < 5) ? LEVELS - 1 : 5;
  localparam int HELD_ROWS = rows_after(ROWS, EARLY_LEVELS);

  // Each partial product row carries its sign bit inverted. This constant
  // takes back the 2^16 that inversion adds to every row, and adds the
  // rounding half of the final shift.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(512 - SKEW_TAPS * 32'h0555_0000);

  // Radix-4 Booth digit of three coefficient bits as {negate, two, one}.
  // Code 111 is taken as +0, not -0, so that a zero row never needs the +1.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2] & ~(bits[1] & bits[0]), two, one};
  endfunction

  // Digit times sample, ones' complement when negative, sign bit inverted.
  // The sample is complemented before the select to halve its fanout.
  function automatic logic [16:0] booth_row(input logic [15:0] sample, input logic [2:0] digit);
    logic [17:0] flipped;
    logic [16:0] signed_row;
    flipped = {sample[15], sample, 1'b0} ^ {18{digit[2]}};
    signed_row = ({17{digit[0]}} & flipped[17:1]) | ({17{digit[1]}} & flipped[16:0]);
    return {~signed_row[16], signed_row[15:0]};
  endfunction

  // COEFFICIENT DIGITS
  // Digits are registered so that their wide fanout starts from a flop, which
  // delays a new coefficient by one clock. The +1 of every negative row
  // depends on the coefficients alone, so its sum is registered beside the
  // digits and enters the tree as one row. Cleared digits leave only the
  // sign terms that CORRECTION cancels, so the filter gives 0 after reset.
  logic [SKEW_TAPS-1:0][DIGITS-1:0][2:0] digits_next;
  logic [SKEW_TAPS-1:0][DIGITS-1:0][2:0] digits;
  logic [13:0]                           negate_sum_next;
  logic [13:0]                           negate_sum;

  always_comb begin
    logic [12:0] padded;
    logic [13:0] weights;
    negate_sum_next = '0;
    for (int k = 0; k < SKEW_TAPS; k++) begin
      padded = {coef[12*k +: 12], 1'b0};
      weights = '0;
      for (int j = 0; j < DIGITS; j++) begin
        digits_next[k][j] = booth_digit(padded[2*j +: 3]);
        weights[2*j] = digits_next[k][j][2];
      end
      negate_sum_next = negate_sum_next + weights;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      digits <= '0;
      negate_sum <= '0;
    end else begin
      digits <= digits_next;
      negate_sum <= negate_sum_next;
    end
  end

  // SAMPLE WINDOWS
  // Index 0 is the oldest sample. Q keeps SKEW_TAPS - 1 samples of earlier
  // clocks for the taps, I keeps REFERENCE samples for its matched delay.
  logic [HISTORY-1:0][15:0]     q_history;
  logic [HISTORY+3:0][15:0]     q_window;
  logic [REFERENCE-1:0][15:0]   i_history;
  logic [REFERENCE+3:0][15:0]   i_window;
  logic [REFERENCE-1:0]         frame_history;
  logic [REFERENCE+3:0]         frame_window;

  assign q_window = {q_in, q_history};
  assign i_window = {i_in, i_history};
  assign frame_window = {frame_in, frame_history};

  always_ff @(posedge clk) begin
    if (rst) begin
      q_history <= '0;
      i_history <= '0;
      frame_history <= '0;
    end else begin
      q_history <= q_window[HISTORY+3:4];
      i_history <= i_window[REFERENCE+3:4];
      frame_history <= frame_window[REFERENCE+3:4];
    end
  end

  // MATCHED DELAY ON I
  logic [63:0] i_first;
  logic [63:0] i_second;
  logic [3:0]  frame_first;
  logic [3:0]  frame_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      i_first <= '0;
      i_second <= '0;
      i_out <= '0;
      frame_first <= '0;
      frame_second <= '0;
      frame_out <= '0;
    end else begin
      i_first <= i_window[3:0];
      i_second <= i_first;
      i_out <= i_second;
      frame_first <= frame_window[3:0];
      frame_second <= frame_first;
      frame_out <= frame_second;
    end
  end

  // Q FILTER, PER LANE
  // Stage 1 forms the rows and the first carry-save levels, stage 2 the
  // last levels, stage 3 the final adder and the saturation.
  logic [3:0][15:0] clipped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [WIDTH-1:0] products [ROWS];
    logic [WIDTH-1:0] held [HELD_ROWS];
    logic [10:0]      low_sum;
    logic [20:0]      upper [2];      // bits 30:10 of the two last rows
    logic             low_carry;
    logic [20:0]      rounded;

    // Partial product rows
    // Rows of one digit position sit next to each other, so that most
    // compressors take three aligned rows.
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      for (genvar k = 0; k < SKEW_TAPS; k++) begin : g_tap
        logic [16:0] row;
        assign row = booth_row(q_window[lane + HISTORY - k], digits[k][j]);
        assign products[j * SKEW_TAPS + k] = WIDTH'(row) << (2 * j);
      end
    end
    assign products[ROWS - 2] = WIDTH'(negate_sum);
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
    // Bits below 10 are dropped by the shift and only their carry is kept.
    assign low_sum = 11'(g_level[LEVELS].rows[0][9:0]) + 11'(g_level[LEVELS].rows[1][9:0]);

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
        upper[0] <= g_level[LEVELS].rows[0][WIDTH-1:10];
        upper[1] <= g_level[LEVELS].rows[1][WIDTH-1:10];
        low_carry <= low_sum[10];
      end
    end

    // Final adder
    assign rounded = upper[0] + upper[1] + 21'(low_carry);

    // Saturation to 16 bits
    logic fits;

    assign fits = (rounded[20:15] == {6{rounded[15]}});
    assign clipped[lane] = fits ? rounded[15:0] : {rounded[20], {15{~rounded[20]}}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_out <= '0;
    end else begin
      q_out <= clipped;
    end
  end

endmodule
