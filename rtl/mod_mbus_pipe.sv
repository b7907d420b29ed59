// Two bus_clk stages of the memory read bus.
module mod_mbus_pipe (
  input  logic         bus_clk,
  input  logic [527:0] mbus_in,
  output logic [527:0] mbus_out
);

  logic [527:0] stage1;
  logic [527:0] stage2;

  // No reset, so the bus passes through a modulator reset
  always_ff @(posedge bus_clk) begin
    stage1 <= mbus_in;
    stage2 <= stage1;
  end

  assign mbus_out = stage2;

endmodule
