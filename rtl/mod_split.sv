// Buffer word register, bit-pair splitter and the symbol windows of both rails.
module mod_split (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        word_load,
  input  logic [63:0] word_data,
  input  logic        word_frame,

  output logic [13:0] window_i,
  output logic [13:0] window_q,
  output logic        sum_frame   // frame start, at the window sum
);

  logic        word_clk;
  logic [63:0] word;
  logic        word_starts_frame;
  logic [31:0] even_bits;
  logic [31:0] odd_bits;
  logic [4:0]  pair_index;
  logic        word_live;
  logic        bit_i;
  logic        bit_q;
  logic        window_frame;
  logic        table_frame;
  logic        mux_frame;

  // WORD REGISTER

  mod_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load | reset),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word <= '0;
      word_starts_frame <= 1'b0;
    end else begin
      word <= word_data;
      word_starts_frame <= word_frame;
    end
  end

  // BIT PAIRS

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      even_bits[k] = word[2 * k];
      odd_bits[k] = word[2 * k + 1];
    end
  end

  // A new word may load in the clock that sends the old word's last pair.
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_index <= '0;
      word_live <= 1'b0;
    end else if (word_load) begin
      pair_index <= '0;
      word_live <= 1'b1;
    end else if (word_live) begin
      pair_index <= pair_index + 5'd1;
      word_live <= pair_index != 5'd31;
    end
  end

  // Idle pairs are I = 0 and Q = 0
  assign bit_i = word_live & even_bits[pair_index];
  assign bit_q = word_live & odd_bits[pair_index];

  // SYMBOL WINDOWS

  always_ff @(posedge clk) begin
    if (reset) begin
      window_i <= '0;
      window_q <= '0;
      window_frame <= 1'b0;
    end else begin
      window_i <= {window_i[12:0], bit_i};
      window_q <= {window_q[12:0], bit_q};
      window_frame <= word_live & word_starts_frame & (pair_index == 5'd0);
    end
  end

  // Frame flag beside the table read, bank mux and window sum
  always_ff @(posedge clk) begin
    if (reset) begin
      table_frame <= 1'b0;
      mux_frame <= 1'b0;
      sum_frame <= 1'b0;
    end else begin
      table_frame <= window_frame;
      mux_frame <= table_frame;
      sum_frame <= mux_frame;
    end
  end

endmodule
