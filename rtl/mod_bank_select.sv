// Active bank of the shaping tables.
module mod_bank_select (
  input  logic clk,
  input  logic reset,
  input  logic swap_request,
  output logic read_select,   // bank read at the table address stage
  output logic mux_select     // bank taken by the bank muxes
);

  // The mux select follows the read select one clock later, so that a swap
  // never muxes a macro that was not read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= 1'b0;
      mux_select <= 1'b0;
    end else begin
      read_select <= read_select ^ swap_request;
      mux_select <= read_select;
    end
  end

endmodule
