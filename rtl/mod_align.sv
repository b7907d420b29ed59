// Q half-symbol carry and integer delays of both rails.
module mod_align (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] i_sample,
  input  logic [63:0] q_sample,
  input  logic        frame,
  input  logic [3:0]  delay_i,
  input  logic [3:0]  delay_q,
  output logic [63:0] i_out,
  output logic [63:0] q_out,
  output logic [3:0]  frame_out
);

  // Select four consecutive samples from a 19-sample window, starting skip
  // samples after the oldest. The shift by 8 comes first to keep the muxes few.
  function automatic logic [3:0][15:0] pick_samples(input logic [18:0][15:0] window, input logic [3:0] skip);
    logic [10:0][15:0] by_eight;
    logic [6:0][15:0] by_four;
    logic [4:0][15:0] by_two;
    logic [3:0][15:0] by_one;
    for (int m = 0; m < 11; m++) begin
      by_eight[m] = skip[3] ? window[m + 8] : window[m];
    end
    for (int m = 0; m < 7; m++) begin
      by_four[m] = skip[2] ? by_eight[m + 4] : by_eight[m];
    end
    for (int m = 0; m < 5; m++) begin
      by_two[m] = skip[1] ? by_four[m + 2] : by_four[m];
    end
    for (int m = 0; m < 4; m++) begin
      by_one[m] = skip[0] ? by_two[m + 1] : by_two[m];
    end
    return by_one;
  endfunction

  function automatic logic [3:0] pick_flags(input logic [18:0] window, input logic [3:0] skip);
    logic [10:0] by_eight;
    logic [6:0] by_four;
    logic [4:0] by_two;
    logic [3:0] by_one;
    for (int m = 0; m < 11; m++) begin
      by_eight[m] = skip[3] ? window[m + 8] : window[m];
    end
    for (int m = 0; m < 7; m++) begin
      by_four[m] = skip[2] ? by_eight[m + 4] : by_eight[m];
    end
    for (int m = 0; m < 5; m++) begin
      by_two[m] = skip[1] ? by_four[m + 2] : by_four[m];
    end
    for (int m = 0; m < 4; m++) begin
      by_one[m] = skip[0] ? by_two[m + 1] : by_two[m];
    end
    return by_one;
  endfunction

  // HISTORY
  // Index 0 is the oldest sample. I keeps 15 samples for delay_i up to 15.
  // Q keeps 17, because its two-sample lag adds to delay_q.
  logic [14:0][15:0] i_history;
  logic [16:0][15:0] q_history;
  logic [2:0]        frame_history;   // frame of the last three clocks, newest in bit 2

  logic [18:0][15:0] i_window;
  logic [20:0][15:0] q_window;
  logic [18:0]       frame_window;

  assign i_window = {i_sample, i_history};
  assign q_window = {q_sample, q_history};

  // Phase 0 of clock t - c sits at window index 15 - 4c.
  assign frame_window = {3'b000, frame, 3'b000, frame_history[2], 3'b000, frame_history[1], 3'b000, frame_history[0], 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      i_history <= '0;
      q_history <= '0;
      frame_history <= '0;
    end else begin
      i_history <= i_window[18:4];
      q_history <= q_window[20:4];
      frame_history <= {frame, frame_history[2:1]};
    end
  end

  // DELAY SELECT
  // Output lane p takes window index p + 15 - delay. On Q the window starts
  // two samples earlier, which gives the lag with the same skip.
  logic [3:0] skip_i;
  logic [3:0] skip_q;

  assign skip_i = ~delay_i;
  assign skip_q = ~delay_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      i_out <= '0;
      q_out <= '0;
      frame_out <= '0;
    end else begin
      i_out <= pick_samples(i_window, skip_i);
      q_out <= pick_samples(q_window[18:0], skip_q);
      frame_out <= pick_flags(frame_window, skip_i);
    end
  end

endmodule
