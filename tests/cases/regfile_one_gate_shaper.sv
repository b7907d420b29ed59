// Shaper with one clock gate on both clock pins of each table memory, for the port test.
module mod_shaper (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [13:0] window,
  input  logic        read_select,
  input  logic        mux_select,

  input  logic [1:0]  table_write,   // one strobe per window
  input  logic [6:0]  table_entry,
  input  logic [63:0] table_data,

  output logic [63:0] window_sum
);

  logic [6:0]  window_address [2];
  logic [1:0]  bank_active;
  logic        write_hit [2][2];
  logic [6:0]  macro_address [2][2];
  logic        macro_enable [2][2];
  logic        macro_clk [2][2];
  logic [63:0] read_data [2][2];
  logic [63:0] partial [2];
  logic [3:0][16:0] total;          // window sums before saturation

  // TABLE ADDRESS STAGE

  assign window_address[0] = window[6:0];
  assign window_address[1] = window[13:7];
  assign bank_active = {read_select, ~read_select};

  // One gate opens for a read or a write hit, as in the single-port base, so
  // the active memory's write clock and the shadow's read clock also pulse.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < 2; b++) begin
        write_hit[w][b] = table_write[w] & ~bank_active[b];
        macro_enable[w][b] = bank_active[b] | write_hit[w][b];
        macro_address[w][b] = bank_active[b] ? window_address[w] : table_entry;
      end
    end
  end

  // TABLE MEMORIES

  mod_clock_gate u_gate_w0b0 (
    .clk(clk),
    .enable(macro_enable[0][0]),
    .scan_en(scan_en),
    .gated_clk(macro_clk[0][0])
  );

  mod_sram_128x64 u_w0b0 (
    .read_clk(macro_clk[0][0]),
    .write_clk(macro_clk[0][0]),
    .read_enable(bank_active[0]),
    .write_enable(write_hit[0][0]),
    .address(macro_address[0][0]),
    .write_data(table_data),
    .read_data(read_data[0][0])
  );

  mod_clock_gate u_gate_w0b1 (
    .clk(clk),
    .enable(macro_enable[0][1]),
    .scan_en(scan_en),
    .gated_clk(macro_clk[0][1])
  );

  mod_sram_128x64 u_w0b1 (
    .read_clk(macro_clk[0][1]),
    .write_clk(macro_clk[0][1]),
    .read_enable(bank_active[1]),
    .write_enable(write_hit[0][1]),
    .address(macro_address[0][1]),
    .write_data(table_data),
    .read_data(read_data[0][1])
  );

  mod_clock_gate u_gate_w1b0 (
    .clk(clk),
    .enable(macro_enable[1][0]),
    .scan_en(scan_en),
    .gated_clk(macro_clk[1][0])
  );

  mod_sram_128x64 u_w1b0 (
    .read_clk(macro_clk[1][0]),
    .write_clk(macro_clk[1][0]),
    .read_enable(bank_active[0]),
    .write_enable(write_hit[1][0]),
    .address(macro_address[1][0]),
    .write_data(table_data),
    .read_data(read_data[1][0])
  );

  mod_clock_gate u_gate_w1b1 (
    .clk(clk),
    .enable(macro_enable[1][1]),
    .scan_en(scan_en),
    .gated_clk(macro_clk[1][1])
  );

  mod_sram_128x64 u_w1b1 (
    .read_clk(macro_clk[1][1]),
    .write_clk(macro_clk[1][1]),
    .read_enable(bank_active[1]),
    .write_enable(write_hit[1][1]),
    .address(macro_address[1][1]),
    .write_data(table_data),
    .read_data(read_data[1][1])
  );

  // BANK MUX

  // Only a 2:1 mux sits between the memory outputs and this register.
  always_ff @(posedge clk) begin
    if (reset) begin
      partial[0] <= '0;
      partial[1] <= '0;
    end else begin
      partial[0] <= mux_select ? read_data[0][1] : read_data[0][0];
      partial[1] <= mux_select ? read_data[1][1] : read_data[1][0];
    end
  end

  // WINDOW SUM
  // Synthesis builds this sum as a ripple adder between the two window
  // channels. The sum is registered at 17 bits and saturated on its way to the
  // next stage.

  function automatic logic [15:0] sat16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      total <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        total[p] <= {partial[0][16 * p + 15], partial[0][16 * p +: 16]} + {partial[1][16 * p + 15], partial[1][16 * p +: 16]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      window_sum[16 * p +: 16] = sat16(total[p]);
    end
  end

endmodule
