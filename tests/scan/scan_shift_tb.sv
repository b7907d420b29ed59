`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int WALK_BITS = 32;
  localparam int PATTERN_BITS = 256;
  localparam int ERROR_LIMIT = 5;   // reported errors a chain

  // PORTS
  logic         mod_clk = 1'b0;
  logic         bus_clk = 1'b0;
  logic         mod_rst_n = 1'b1;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic [47:0]  dac_i;
  logic [47:0]  dac_q;
  logic         dac_frame;
  logic [527:0] mbus_in = '0;
  logic [527:0] mbus_out;
  logic         scan_en = 1'b1;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  anatase_mod dut (
    .mod_clk       (mod_clk),
    .mod_rst_n     (mod_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_frame     (dac_frame),
    .bus_clk       (bus_clk),
    .mbus_in       (mbus_in),
    .mbus_out      (mbus_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT CLOCKS
  // Both at 100 MHz, the bus clock a quarter period behind
  always #5.0 mod_clk = ~mod_clk;

  initial begin
    #2.5;
    forever #5.0 bus_clk = ~bus_clk;
  end

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit inverts [CHAINS];
  bit on_bus_clk [CHAINS];
  int seed = 1;
  int errors [CHAINS];
  bit done [CHAINS];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain]) ||
          !$value$plusargs($sformatf("bus_clock%0d=%%d", chain), on_bus_clk[chain])) begin
        $fatal(1, "chain %0d: length, inversion or clock not given", chain);
      end
    end
  end

  // PATTERN
  // A lone one walks through zeros and a lone zero through ones. Random bits
  // follow, from a xorshift generator that every simulator draws alike.
  function automatic bit [PATTERN_BITS-1:0] make_pattern(input int chain);
    bit [PATTERN_BITS-1:0] pattern;
    bit [31:0] state;
    state = 32'(seed) * 32'd2654435761 + 32'(chain) + 32'd1;
    for (int index = 0; index < PATTERN_BITS; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (index < WALK_BITS / 2)
        pattern[index] = (index == 0);
      else if (index < WALK_BITS)
        pattern[index] = (index != WALK_BITS / 2);
      else
        pattern[index] = state[0];
    end
    return pattern;
  endfunction

  // SHIFT AND COMPARE
  // A bit driven after falling edge c is captured at the next rising edge and
  // leaves the last flop after exactly length rising edges, so it is compared
  // after falling edge c + length.
  task automatic shift_chain(input int chain);
    bit [PATTERN_BITS-1:0] pattern;
    logic expected;
    pattern = make_pattern(chain);
    for (int cycle = 0; cycle < length[chain] + PATTERN_BITS; cycle++) begin
      if (on_bus_clk[chain])
        @(negedge bus_clk);
      else
        @(negedge mod_clk);
      if (cycle >= length[chain]) begin
        expected = pattern[cycle - length[chain]] ^ inverts[chain];
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= ERROR_LIMIT)
            $display("chain %0d: bit %0d came out %b, expected %b", chain, cycle - length[chain],
                     scan_out[chain], expected);
        end
      end
      scan_in[chain] = cycle < PATTERN_BITS ? pattern[cycle] : 1'b0;
    end
    done[chain] = 1;
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done.and());

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s, %s, %0d bits compared, %0d errors", chain, length[chain],
               on_bus_clk[chain] ? "bus_clk" : "mod_clk", inverts[chain] ? "inverting" : "not inverting",
               PATTERN_BITS, errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d bits came out wrong", errors.sum());
    end
    $finish;
  end

endmodule
