// Shaping table memory of 128 words of 64 bits on the two-port register file.
module mod_sram_128x64 (
  input  logic        read_clk,
  input  logic        write_clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Both ports take the one address, as the table is never read and written
  // in the same cycle. Every word is written whole.
  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
