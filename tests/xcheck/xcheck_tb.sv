`timescale 1ns/1ps

module xcheck_tb;

  localparam real MOD_PERIOD = 0.888;   // ns
  localparam int RESET_CLOCKS = 4;      // minimum reset pulse
  localparam int FIRST_RESET_EDGE = 3;  // first edge of the internal reset after power-up
  localparam int FLUSH_CLOCKS = 40;     // swap to known samples at the DAC port
  localparam int DATA_WORDS = 10;       // data words in each traffic phase
  localparam int WORD_GAP = 32;         // clocks between data words, one read slot
  localparam int DRAIN_LIMIT = 4000;
  localparam int ERROR_LIMIT = 10;

  // PORTS
  logic         mod_clk = 1'b0;
  logic         mod_rst_n = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic [47:0]  dac_i;
  logic [47:0]  dac_q;
  logic         dac_frame;
  logic         bus_clk = 1'b0;
  logic [527:0] mbus_in = '0;
  logic [527:0] mbus_out;
  logic         scan_en = 1'b0;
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

  // CLOCKS
  always #(MOD_PERIOD / 2) mod_clk = ~mod_clk;

  initial begin
    #0.313;
    forever #0.5 bus_clk = ~bus_clk;
  end

  // RANDOM DRAWS
  bit [31:0] state = 32'h1234_5678;

  function automatic bit [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [63:0] draw64();
    return {draw(), draw()};
  endfunction

  // STREAM WORDS
  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic [1:0]  user;
    logic        last;
    logic        swap;
  } item_t;

  item_t items[$];

  function automatic item_t data_word(input bit frame);
    return '{valid: 1'b1, data: draw64(), user: {frame, 1'b0}, last: 1'(draw()), swap: 1'b0};
  endfunction

  function automatic item_t config_word(input logic [63:0] data, input bit last);
    return '{valid: 1'b1, data: data, user: 2'b01, last: last, swap: 1'b0};
  endfunction

  function automatic item_t gap();
    return '{valid: 1'b0, data: draw64(), user: 2'(draw()), last: 1'(draw()), swap: 1'b0};
  endfunction

  function automatic logic [63:0] register_write(input logic [7:0] address, input logic [15:0] value);
    return {8'h01, 8'h00, address, 24'h000000, value};
  endfunction

  function automatic logic [63:0] table_half(input logic [7:0] opcode, input bit rail, input bit window,
                                            input logic [6:0] entry, input logic [31:0] half);
    return {opcode, 6'b000000, rail, window, 1'b0, entry, 8'h00, half};
  endfunction

  task automatic traffic(input int words);
    logic [7:0] registers [10] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h18, 8'h19};
    for (int word = 0; word < words; word++) begin
      items.push_back(data_word(word % 2 == 0));
      items.push_back(config_word(register_write(registers[draw() % 10], 16'(draw())), 1'b1));
      repeat (WORD_GAP - 2) items.push_back(gap());
    end
  endtask

  // The shadow bank after reset is bank 1. Every entry of its four tables is
  // written, then the swap makes it active, so the samples must become known.
  task automatic load_tables();
    item_t swap;
    for (int rail = 0; rail < 2; rail++) begin
      for (int window = 0; window < 2; window++) begin
        for (int entry = 0; entry < 128; entry++) begin
          items.push_back(config_word(table_half(8'h02, rail, window, entry, draw()), 1'b0));
          items.push_back(config_word(table_half(8'h03, rail, window, entry, draw()), 1'b1));
        end
      end
    end
    swap = config_word({8'h04, 56'h0}, 1'b1);
    swap.swap = 1'b1;
    items.push_back(swap);
  endtask

  // DRIVER
  // Each word is driven after a falling edge and held until a rising edge
  // takes it with ready high.
  longint edge_count = 0;
  longint swap_edge = -1;
  bit accepted = 1'b0;
  item_t current;

  always @(posedge mod_clk) begin
    edge_count <= edge_count + 1;
    accepted <= (s_axis_tvalid & s_axis_tready) === 1'b1;
  end

  always @(negedge mod_clk) begin
    if (accepted && current.swap)
      swap_edge = edge_count;
    if (!s_axis_tvalid || accepted) begin
      current = items.size() ? items.pop_front() : gap();
      s_axis_tvalid = current.valid;
      s_axis_tdata = current.data;
      s_axis_tuser = current.user;
      s_axis_tlast = current.last;
    end
  end

  always @(negedge bus_clk) begin
    mbus_in = {draw64(), draw64(), draw64(), draw64(), draw64(), draw64(), draw64(), draw64(), 16'(draw())};
    scan_in = 10'(draw());
  end

  // CHECKS
  // The control outputs are checked from the first edge of the internal reset
  // after power-up on. The samples are checked only while the loaded bank is
  // active and the older samples have left the pipeline.
  bit controls_checked = 1'b0;
  bit samples_checked = 1'b0;
  int errors = 0;
  longint control_clocks = 0;
  longint sample_clocks = 0;
  longint unknown_sample_clocks = 0;
  longint frame_flags = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  always @(negedge mod_clk) begin
    if (edge_count >= FIRST_RESET_EDGE)
      controls_checked = 1'b1;
    if (controls_checked) begin
      control_clocks++;
      if ($isunknown(s_axis_tready))
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(dac_frame))
        fail($sformatf("dac_frame is %b", dac_frame));
      if (dac_frame === 1'b1)
        frame_flags++;
      if (!samples_checked && $isunknown({dac_i, dac_q}))
        unknown_sample_clocks++;
    end
    if (samples_checked) begin
      sample_clocks++;
      if ($isunknown({dac_i, dac_q}))
        fail($sformatf("dac_i %h dac_q %h with the loaded bank active", dac_i, dac_q));
    end
  end

  // SEQUENCE
  task automatic drain();
    int clocks = 0;
    while (items.size() || s_axis_tvalid) begin
      @(negedge mod_clk);
      clocks++;
      if (clocks > DRAIN_LIMIT)
        $fatal(1, "the stream stalled with %0d words left", items.size());
    end
  endtask

  initial begin
    s_axis_tdata = draw64();

    // Power-up reset of the minimum length, from an unknown state, with words
    // already offered
    traffic(DATA_WORDS);
    repeat (RESET_CLOCKS) @(negedge mod_clk);
    mod_rst_n = 1'b1;
    drain();
    load_tables();
    drain();
    if (swap_edge < 0)
      $fatal(1, "the swap request was not accepted");
    while (edge_count < swap_edge + FLUSH_CLOCKS) @(negedge mod_clk);
    samples_checked = 1'b1;
    traffic(DATA_WORDS);
    drain();

    // A second reset of the minimum length in traffic, released between edges.
    // Bank 0 is active again after it, and its tables were never written.
    traffic(DATA_WORDS / 2);
    repeat (WORD_GAP * 2) @(negedge mod_clk);
    #0.137;
    samples_checked = 1'b0;
    mod_rst_n = 1'b0;
    #(RESET_CLOCKS * MOD_PERIOD);
    mod_rst_n = 1'b1;
    drain();
    repeat (WORD_GAP) @(negedge mod_clk);

    // RESULT
    $display("controls checked in %0d clocks, samples in %0d, dac_frame high in %0d",
             control_clocks, sample_clocks, frame_flags);
    $display("dac_i or dac_q unknown in %0d clocks outside the sample checks", unknown_sample_clocks);
    if (frame_flags == 0)
      fail("dac_frame never rose, so the frame path was not exercised");
    if (sample_clocks == 0)
      fail("no sample was checked");
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d unknown values or missing checks", errors);
    end
    $finish;
  end

endmodule
