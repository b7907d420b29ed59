`timescale 1ns/1ps

module anatase_mod_tb;

  // The design is built with its default SKEW_TAPS, and this copy must stay equal to it
  localparam int SKEW_TAPS = 8;
  localparam int REF_TAP = (SKEW_TAPS - 1) / 2;

  localparam int BUFFER_WORDS = 256;
  localparam int SLOT_CLOCKS = 32;
  localparam int PATH_EDGES = 10;        // windows to DAC port register
  localparam int READ_AFTER_ACCEPT = 3;  // idle modulator, acceptance to buffer read
  localparam int HISTORY = 1024;         // window edges kept by the model
  localparam int ERROR_LIMIT = 30;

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
  real mod_period_ns = 0.8888;
  real bus_period_ns = 1.0;

  // Edges are placed at exact multiples of the half period, so the picosecond
  // rounding of each delay does not build up over a long run.
  initial begin : mod_clock
    real next_edge;
    void'($value$plusargs("period_ns=%f", mod_period_ns));
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + mod_period_ns / 2.0;
      #(next_edge - $realtime);
      mod_clk = ~mod_clk;
    end
  end

  initial begin : bus_clock
    real next_edge;
    next_edge = 0.3137;
    forever begin
      #(next_edge - $realtime);
      bus_clk = ~bus_clk;
      next_edge = next_edge + bus_period_ns / 2.0;
    end
  end

  // REPORTING
  longint edge_count = 0;
  int error_count = 0;
  longint samples_checked = 0;
  longint frames_checked = 0;
  longint bus_edges = 0;
  longint bus_checked = 0;
  string test_name = "workload";
  bit finished = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, message);
    if (error_count == ERROR_LIMIT)
      $display("ERROR limit reached, further errors are counted only");
    if (error_count >= 20 * ERROR_LIMIT)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (!finished) begin
      finished = 1;
      $display("test %s: %0d edges, %0d samples and %0d frame flags checked, %0d bus cycles, %0d errors",
               test_name, edge_count, samples_checked, frames_checked, bus_checked, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ARITHMETIC
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -high - 1;
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint phase_value(input logic [63:0] entry, input int phase);
    logic [15:0] field;
    field = entry[16*phase +: 16];
    return longint'($signed(field));
  endfunction

  function automatic int signed12(input logic [15:0] value);
    logic [11:0] field;
    field = value[11:0];
    return int'($signed(field));
  endfunction

  function automatic int lane_value(input logic [47:0] word, input int lane);
    logic [11:0] field;
    field = word[12*lane +: 12];
    return int'($signed(field));
  endfunction

  // CONFIGURATION WORDS
  localparam logic [7:0] OP_REGISTER = 8'h01;
  localparam logic [7:0] OP_LOW = 8'h02;
  localparam logic [7:0] OP_HIGH = 8'h03;
  localparam logic [7:0] OP_SWAP = 8'h04;

  localparam logic [7:0] REG_GAIN_II = 8'h10;
  localparam logic [7:0] REG_GAIN_IQ = 8'h11;
  localparam logic [7:0] REG_GAIN_QI = 8'h12;
  localparam logic [7:0] REG_GAIN_QQ = 8'h13;
  localparam logic [7:0] REG_OFFSET_I = 8'h14;
  localparam logic [7:0] REG_OFFSET_Q = 8'h15;
  localparam logic [7:0] REG_DELAY_I = 8'h18;
  localparam logic [7:0] REG_DELAY_Q = 8'h19;

  function automatic logic [63:0] register_word(input logic [7:0] address, input logic [15:0] value);
    return {OP_REGISTER, 8'h00, address, 24'h000000, value};
  endfunction

  function automatic logic [63:0] entry_word(input logic [7:0] opcode, input bit rail, input bit window,
                                             input logic [6:0] entry, input logic [31:0] half);
    return {opcode, 6'b000000, rail, window, 1'b0, entry, 8'h00, half};
  endfunction

  function automatic logic [63:0] swap_word();
    return {OP_SWAP, 56'h0};
  endfunction

  // MODEL STATE
  typedef struct packed {
    logic [63:0] data;
    logic        frame;
    longint      accept_edge;
    longint      write_edge;
    longint      read_edge;
  } word_t;

  typedef struct packed {
    longint      edge_at;
    logic [7:0]  address;
    logic [15:0] value;
  } register_write_t;

  typedef struct packed {
    longint      edge_at;
    logic        bank;
    logic        rail;
    logic        window;
    logic [6:0]  entry;
    logic [63:0] data;
  } table_write_t;

  typedef struct packed {
    longint first;
    longint last;
  } span_t;

  // reset synchronizer copy
  logic sync_first = 1'b1;
  logic sync_second = 1'b1;
  bit   model_live = 0;
  bit   reset_prev = 0;
  longint reset_start_edge = -1;
  longint reset_end_edge = -1;
  int   reset_count = 0;

  // words
  word_t port_q[$];
  word_t buffer_q[$];
  word_t split_q[$];
  bit    scheduler_run = 0;
  longint next_slot = 0;
  int    outstanding_words = 0;
  int    outstanding_peak = 0;
  longint data_accepted = 0;
  longint words_read = 0;
  longint last_read_edge = -1;
  longint frames_accepted = 0;
  longint last_frame_accept = -1;
  longint first_accept_after_reset = -1;
  longint port_busy_edge = -100;

  // windows and samples
  logic [13:0] window_bits [2];
  bit          window_known = 0;
  int          x_value [2][4*HISTORY];
  bit          x_known [2][4*HISTORY];
  bit          frame_mark [HISTORY];

  // tables
  logic [63:0] table_data [2][2][2][128];  // bank, rail, window, entry
  bit          table_known [2][2][2][128];
  table_write_t table_pending[$];
  longint      swap_pending[$];
  logic        active_bank = 1'b0;
  logic        accepted_bank = 1'b0;
  bit          low_valid = 0;
  logic [9:0]  low_target = '0;
  logic [31:0] low_data = '0;

  // registers
  int coef [SKEW_TAPS];
  int gain_ii = 1024;
  int gain_iq = 0;
  int gain_qi = 0;
  int gain_qq = 1024;
  int offset_i = 0;
  int offset_q = 0;
  int delay_i = 0;
  int delay_q = 0;
  register_write_t register_pending[$];
  span_t mask_q[$];

  // expected outputs of the clock after the latest edge
  int   expect_i [4];
  int   expect_q [4];
  bit   expect_i_known [4];
  bit   expect_q_known [4];
  logic expect_frame = 1'b0;
  bit   expect_frame_known = 0;
  bit   expect_zero = 0;

  // observed outputs, by sample number 4 * edge + lane
  int   seen_i [4*HISTORY];
  int   seen_q [4*HISTORY];
  int   predicted_i [4*HISTORY];
  int   predicted_q [4*HISTORY];
  bit   predicted_known [4*HISTORY];
  longint observed_frames = 0;
  longint observed_frame_edge = -1;

  // flow-control history
  logic [31:0] offered_history = '0;
  logic [31:0] ready_history = '0;

  event model_step;

  initial begin : model_init
    for (int bank = 0; bank < 2; bank++)
      for (int rail = 0; rail < 2; rail++)
        for (int window = 0; window < 2; window++)
          for (int entry = 0; entry < 128; entry++) begin
            table_data[bank][rail][window][entry] = '0;
            table_known[bank][rail][window][entry] = 0;
          end
    for (int rail = 0; rail < 2; rail++) begin
      window_bits[rail] = '0;
      for (int index = 0; index < 4*HISTORY; index++) begin
        x_value[rail][index] = 0;
        x_known[rail][index] = 0;
      end
    end
    for (int index = 0; index < 4*HISTORY; index++) begin
      seen_i[index] = 0;
      seen_q[index] = 0;
      predicted_i[index] = 0;
      predicted_q[index] = 0;
      predicted_known[index] = 0;
    end
    for (int index = 0; index < HISTORY; index++)
      frame_mark[index] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      expect_i[lane] = 0;
      expect_q[lane] = 0;
      expect_i_known[lane] = 0;
      expect_q_known[lane] = 0;
    end
    for (int k = 0; k < SKEW_TAPS; k++)
      coef[k] = (k == REF_TAP) ? 1024 : 0;
  end

  // MODEL: SAMPLE HISTORY
  function automatic int sample_slot(input longint index);
    return int'(index % (4*HISTORY));
  endfunction

  task automatic read_sample(input int rail, input longint index, output longint value, output bit known);
    if (index < 0) begin
      value = 0;
      known = model_live;
    end else begin
      value = x_value[rail][sample_slot(index)];
      known = x_known[rail][sample_slot(index)];
    end
  endtask

  task automatic store_sample(input int rail, input longint index, input longint value, input bit known);
    x_value[rail][sample_slot(index)] = int'(value);
    x_known[rail][sample_slot(index)] = known;
  endtask

  // MODEL: RESET
  // Registers see the internal reset at this edge, and every sample still in
  // the path is cleared. The active macros are read in every clock, reset
  // included, so the read at the last reset edge gives entry 0 of bank 0.
  task automatic model_reset(input longint t, input bit next_is_reset);
    first_accept_after_reset = -1;
    if (!reset_prev) begin
      reset_start_edge = t;
      reset_count++;
      foreach (table_pending[index])
        if (table_pending[index].edge_at >= t)
          table_known[table_pending[index].bank][table_pending[index].rail]
                     [table_pending[index].window][table_pending[index].entry] = 0;
    end
    model_live = 1;
    window_known = 1;
    port_q.delete();
    buffer_q.delete();
    split_q.delete();
    table_pending.delete();
    swap_pending.delete();
    register_pending.delete();
    mask_q.delete();
    scheduler_run = 0;
    active_bank = 1'b0;
    accepted_bank = 1'b0;
    low_valid = 0;
    for (int k = 0; k < SKEW_TAPS; k++)
      coef[k] = (k == REF_TAP) ? 1024 : 0;
    gain_ii = 1024;
    gain_iq = 0;
    gain_qi = 0;
    gain_qq = 1024;
    offset_i = 0;
    offset_q = 0;
    delay_i = 0;
    delay_q = 0;
    for (int rail = 0; rail < 2; rail++) begin
      window_bits[rail] = '0;
      for (longint c = t - 64; c <= t - 2; c++)
        for (int p = 0; p < 4; p++)
          if (c >= 0)
            store_sample(rail, 4*c + p, 0, 1);
      for (int p = 0; p < 4; p++)
        if (next_is_reset)
          store_sample(rail, 4*(t - 1) + p, 0, 1);
        else
          store_sample(rail, 4*(t - 1) + p,
                       saturate(phase_value(table_data[0][rail][0][0], p) + phase_value(table_data[0][rail][1][0], p), 16),
                       table_known[0][rail][0][0] && table_known[0][rail][1][0]);
    end
    for (longint c = t - 64; c <= t; c++)
      if (c >= 0)
        frame_mark[c % HISTORY] = 0;
    outstanding_words = 0;
    for (int lane = 0; lane < 4; lane++) begin
      expect_i[lane] = 0;
      expect_q[lane] = 0;
      expect_i_known[lane] = 1;
      expect_q_known[lane] = 1;
    end
    expect_frame = 1'b0;
    expect_frame_known = 1;
    expect_zero = 1;
    reset_end_edge = t;
  endtask

  // MODEL: ACCEPTED WORDS
  task automatic take_word(input longint t, input logic [63:0] data, input logic [1:0] user, input logic last);
    logic [7:0] opcode;
    logic [7:0] address;
    logic [9:0] target;
    bit valid_address;
    word_t word;

    if (first_accept_after_reset < 0)
      first_accept_after_reset = t;

    if (user[0] !== 1'b1) begin
      low_valid = 0;
      word = '0;
      word.data = data;
      word.frame = user[1];
      word.accept_edge = t;
      word.write_edge = -1;
      word.read_edge = -1;
      port_q.push_back(word);
      data_accepted++;
      if (user[1] === 1'b1) begin
        frames_accepted++;
        last_frame_accept = t;
      end
      return;
    end

    opcode = data[63:56];
    target = {data[49:48], 1'b0, data[46:40]};
    case (opcode)
      OP_REGISTER: begin
        low_valid = 0;
        address = data[47:40];
        valid_address = (address < SKEW_TAPS) ||
                        (address >= REG_GAIN_II && address <= REG_OFFSET_Q) ||
                        address == REG_DELAY_I || address == REG_DELAY_Q;
        if (valid_address) begin
          register_pending.push_back('{edge_at: t + 2, address: address, value: data[15:0]});
          mask_q.push_back('{first: t + 3, last: t + 18});
        end
      end
      OP_LOW: begin
        low_valid = (last !== 1'b1);
        low_target = target;
        low_data = data[31:0];
      end
      OP_HIGH: begin
        if (low_valid && low_target == target)
          table_pending.push_back('{edge_at: t + 3, bank: ~accepted_bank, rail: data[49], window: data[48],
                                    entry: data[46:40], data: {data[31:0], low_data}});
        low_valid = 0;
      end
      OP_SWAP: begin
        low_valid = 0;
        accepted_bank = ~accepted_bank;
        swap_pending.push_back(t + 4);
      end
      default: low_valid = 0;
    endcase
  endtask

  // MODEL: BUFFER READS AND WRITES
  task automatic schedule(input longint t);
    bit read_now;
    word_t word;

    read_now = 0;
    if (scheduler_run && t == next_slot) begin
      if (buffer_q.size() > 0)
        read_now = 1;
      else
        scheduler_run = 0;
    end else if (!scheduler_run && buffer_q.size() > 0) begin
      read_now = 1;
    end

    if (read_now) begin
      word = buffer_q.pop_front();
      word.read_edge = t;
      split_q.push_back(word);
      scheduler_run = 1;
      next_slot = t + SLOT_CLOCKS;
      words_read++;
      last_read_edge = t;
    end

    if (!read_now && port_q.size() > 0 && port_q[0].accept_edge + 2 <= t) begin
      word = port_q.pop_front();
      word.write_edge = t;
      buffer_q.push_back(word);
    end

    if (port_q.size() > 0)
      port_busy_edge = t;
    outstanding_words = port_q.size() + buffer_q.size();
    if (outstanding_words > outstanding_peak)
      outstanding_peak = outstanding_words;
    if (outstanding_words > BUFFER_WORDS)
      fail($sformatf("%0d data words accepted and not read, the buffer holds %0d", outstanding_words, BUFFER_WORDS));
  endtask

  // MODEL: TABLE READS
  task automatic apply_bank_changes(input longint t);
    while (swap_pending.size() > 0 && swap_pending[0] <= t) begin
      void'(swap_pending.pop_front());
      active_bank = ~active_bank;
    end
    while (table_pending.size() > 0 && table_pending[0].edge_at <= t) begin
      table_write_t write;
      write = table_pending.pop_front();
      table_data[write.bank][write.rail][write.window][write.entry] = write.data;
      table_known[write.bank][write.rail][write.window][write.entry] = 1;
    end
  endtask

  // The macros sample the window addresses of window edge t - 1 at edge t.
  task automatic table_read(input longint t);
    logic [6:0] address0;
    logic [6:0] address1;
    bit known;
    longint sum;

    if (t < 1)
      return;
    for (int rail = 0; rail < 2; rail++) begin
      address0 = window_bits[rail][6:0];
      address1 = window_bits[rail][13:7];
      known = window_known && table_known[active_bank][rail][0][address0] &&
              table_known[active_bank][rail][1][address1];
      for (int p = 0; p < 4; p++) begin
        sum = phase_value(table_data[active_bank][rail][0][address0], p) +
              phase_value(table_data[active_bank][rail][1][address1], p);
        store_sample(rail, 4*(t - 1) + p, saturate(sum, 16), known);
      end
    end
  endtask

  task automatic shift_windows(input longint t);
    logic bit_i;
    logic bit_q;
    logic frame;
    longint pair;

    bit_i = 1'b0;
    bit_q = 1'b0;
    frame = 1'b0;
    if (split_q.size() > 0 && split_q[0].read_edge + 2 <= t) begin
      pair = t - split_q[0].read_edge - 2;
      bit_i = split_q[0].data[2*pair];
      bit_q = split_q[0].data[2*pair + 1];
      frame = split_q[0].frame && (pair == 0);
      if (pair == 31)
        void'(split_q.pop_front());
      if (split_q.size() > 1 && split_q[1].read_edge + 2 <= t)
        fail("model: two words reach the windows in one clock");
    end
    window_bits[0] = {window_bits[0][12:0], bit_i};
    window_bits[1] = {window_bits[1][12:0], bit_q};
    frame_mark[t % HISTORY] = frame;
  endtask

  // MODEL: SAMPLE PATH
  task automatic compute_output(input longint t);
    bit masked;
    longint n;
    longint yi;
    longint yq;
    longint value;
    longint sum;
    longint frame_edge;
    bit known_i;
    bit known_q;
    bit known;

    masked = 0;
    while (mask_q.size() > 0 && mask_q[0].last < t)
      void'(mask_q.pop_front());
    foreach (mask_q[index])
      if (mask_q[index].first <= t && t <= mask_q[index].last)
        masked = 1;

    for (int lane = 0; lane < 4; lane++) begin
      n = 4*t + lane - 4*PATH_EDGES;
      read_sample(0, n - REF_TAP - delay_i, yi, known_i);
      sum = 0;
      known_q = 1;
      for (int k = 0; k < SKEW_TAPS; k++) begin
        read_sample(1, n - k - delay_q - 2, value, known);
        sum += longint'(coef[k]) * value;
        known_q &= known;
      end
      yq = saturate((sum + 512) >>> 10, 16);
      expect_i[lane] = int'(saturate((gain_ii*yi + gain_iq*yq + offset_i*16384 + 8192) >>> 14, 12));
      expect_q[lane] = int'(saturate((gain_qi*yi + gain_qq*yq + offset_q*16384 + 8192) >>> 14, 12));
      expect_i_known[lane] = known_i && known_q && !masked;
      expect_q_known[lane] = known_i && known_q && !masked;
    end

    frame_edge = t - PATH_EDGES - (REF_TAP + delay_i) / 4;
    expect_frame = (frame_edge >= 0) ? frame_mark[frame_edge % HISTORY] : 1'b0;
    expect_frame_known = model_live && !masked;
    expect_zero = 0;
  endtask

  task automatic apply_register_writes(input longint t);
    register_write_t write;
    while (register_pending.size() > 0 && register_pending[0].edge_at <= t) begin
      write = register_pending.pop_front();
      if (write.address < SKEW_TAPS)
        coef[write.address] = signed12(write.value);
      else
        case (write.address)
          REG_GAIN_II: gain_ii = signed12(write.value);
          REG_GAIN_IQ: gain_iq = signed12(write.value);
          REG_GAIN_QI: gain_qi = signed12(write.value);
          REG_GAIN_QQ: gain_qq = signed12(write.value);
          REG_OFFSET_I: offset_i = signed12(write.value);
          REG_OFFSET_Q: offset_q = signed12(write.value);
          REG_DELAY_I: delay_i = int'(write.value[3:0]);
          REG_DELAY_Q: delay_q = int'(write.value[3:0]);
          default: ;
        endcase
    end
  endtask

  // MODEL: CHECKS OF THE CLOCK BEFORE THIS EDGE
  task automatic check_outputs(input longint t, input bit reset_clock, input bit first_reset_clock);
    int actual_i;
    int actual_q;
    bit bad;

    if (!model_live)
      return;

    for (int lane = 0; lane < 4; lane++) begin
      seen_i[sample_slot(4*(t - 1) + lane)] = lane_value(dac_i, lane);
      seen_q[sample_slot(4*(t - 1) + lane)] = lane_value(dac_q, lane);
      predicted_i[sample_slot(4*(t - 1) + lane)] = expect_i[lane];
      predicted_q[sample_slot(4*(t - 1) + lane)] = expect_q[lane];
      predicted_known[sample_slot(4*(t - 1) + lane)] = expect_i_known[lane] && expect_q_known[lane] &&
                                                       !expect_zero && !first_reset_clock;
    end

    // the first clock of the internal reset may show the old or the cleared port registers
    if (first_reset_clock) begin
      bad = 0;
      for (int lane = 0; lane < 4; lane++) begin
        actual_i = lane_value(dac_i, lane);
        actual_q = lane_value(dac_q, lane);
        if (expect_i_known[lane] && actual_i != expect_i[lane] && actual_i != 0)
          bad = 1;
        if (expect_q_known[lane] && actual_q != expect_q[lane] && actual_q != 0)
          bad = 1;
      end
      if ($isunknown({dac_i, dac_q}) && expect_i_known[0])
        bad = 1;
      if (expect_frame_known && dac_frame !== expect_frame && dac_frame !== 1'b0)
        bad = 1;
      if (bad)
        fail($sformatf("first reset clock: dac_i %h dac_q %h dac_frame %b, neither the path value nor zero",
                       dac_i, dac_q, dac_frame));
      return;
    end

    if (expect_zero) begin
      if (dac_i !== 48'h0 || dac_q !== 48'h0 || dac_frame !== 1'b0)
        fail($sformatf("in reset: dac_i %h dac_q %h dac_frame %b, expected zero", dac_i, dac_q, dac_frame));
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      samples_checked += expect_i_known[lane] + expect_q_known[lane];
      if (expect_i_known[lane]) begin
        if ($isunknown(dac_i[12*lane +: 12]) || lane_value(dac_i, lane) != expect_i[lane])
          fail($sformatf("dac_i lane %0d (sample %0d) is %0d, expected %0d", lane, 4*(t - 1) + lane,
                         lane_value(dac_i, lane), expect_i[lane]));
      end
      if (expect_q_known[lane]) begin
        if ($isunknown(dac_q[12*lane +: 12]) || lane_value(dac_q, lane) != expect_q[lane])
          fail($sformatf("dac_q lane %0d (sample %0d) is %0d, expected %0d", lane, 4*(t - 1) + lane,
                         lane_value(dac_q, lane), expect_q[lane]));
      end
    end
    frames_checked += expect_frame_known;
    if (expect_frame_known && dac_frame !== expect_frame)
      fail($sformatf("dac_frame is %b, expected %b", dac_frame, expect_frame));
  endtask

  task automatic check_handshake(input longint t, input bit reset_clock, input bit reset_before);
    bit offered;

    if (!(model_live || reset_clock))
      return;

    if (reset_clock && s_axis_tready !== 1'b0)
      fail("s_axis_tready is not low while the internal reset is asserted");
    if (!reset_clock && reset_before && s_axis_tready !== 1'b1)
      fail("s_axis_tready is not high in the first clock after the internal reset ends");
    if (!reset_clock && $isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");

    // tready may drop only for a read slot with a word waiting, or a full buffer
    if (!reset_clock && !reset_before && model_live && s_axis_tready === 1'b0 &&
        t - 1 - port_busy_edge > 3 && outstanding_words < BUFFER_WORDS - 8)
      fail($sformatf("s_axis_tready is low with %0d words waiting and none on its way to the buffer",
                     outstanding_words));

    // a burst at one word per clock is accepted at 31 words in 32 clocks
    offered = !reset_clock && model_live && s_axis_tvalid === 1'b1 && s_axis_tuser[0] === 1'b0 &&
              outstanding_words < BUFFER_WORDS - 40;
    offered_history = {offered_history[30:0], offered};
    ready_history = {ready_history[30:0], s_axis_tready === 1'b1};
    if (&offered_history && $countones(ready_history) < SLOT_CLOCKS - 1)
      fail($sformatf("only %0d words accepted in 32 clocks of a full-rate burst", $countones(ready_history)));
  endtask

  // MODEL: ONE EDGE
  always @(posedge mod_clk) begin : model
    bit reset_clock;
    bit next_is_reset;
    bit first_reset_clock;
    bit accepted;
    logic [63:0] data;
    logic [1:0] user;
    logic last;

    edge_count++;
    reset_clock = (sync_second == 1'b0);
    next_is_reset = (sync_first == 1'b0);
    first_reset_clock = reset_clock && !reset_prev && model_live;
    accepted = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    data = s_axis_tdata;
    user = s_axis_tuser;
    last = s_axis_tlast;

    check_handshake(edge_count, reset_clock, reset_prev);
    check_outputs(edge_count, reset_clock, first_reset_clock);
    if (model_live && dac_frame === 1'b1) begin
      observed_frames++;
      observed_frame_edge = edge_count - 1;
    end

    if (reset_clock) begin
      if (accepted)
        fail("a word was accepted while the internal reset is asserted");
      model_reset(edge_count, next_is_reset);
    end else begin
      if (accepted)
        take_word(edge_count, data, user, last);
      schedule(edge_count);
      apply_bank_changes(edge_count);
      table_read(edge_count);
      shift_windows(edge_count);
      compute_output(edge_count);
      apply_register_writes(edge_count);
    end

    sync_second = sync_first;
    sync_first = mod_rst_n;
    reset_prev = reset_clock;
    -> model_step;
  end

  // MEMORY BUS
  logic [527:0] bus_sampled_1 = '0;
  logic [527:0] bus_sampled_2 = '0;

  always @(negedge bus_clk) begin : bus_driver
    logic [543:0] value;
    for (int k = 0; k < 17; k++)
      value[32*k +: 32] = $urandom;
    mbus_in = value[527:0];
  end

  always @(posedge bus_clk) begin : bus_monitor
    if (bus_edges >= 2) begin
      bus_checked++;
      if (mbus_out !== bus_sampled_2)
        fail($sformatf("mbus_out differs from mbus_in of two bus_clk edges before (bus edge %0d)", bus_edges));
    end
    bus_sampled_2 = bus_sampled_1;
    bus_sampled_1 = mbus_in;
    bus_edges++;
  end

  // STREAM SOURCE
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  user;
    logic        last;
  } beat_t;

  beat_t tx_q[$];
  beat_t current_beat = '0;
  bit    current_busy = 0;
  bit    current_queued = 0;
  bit    ready_seen = 0;
  int    fill_level = 0;       // background data while fewer words wait
  int    fill_pattern = 0;     // 0 random, 1 all ones, 2 all zeros, 3 to 6 alternating symbols
  bit    fill_last = 0;        // random tlast on background data
  int    frame_period = 0;     // frame start on every nth background word
  longint background_count = 0;

  function automatic logic [63:0] background_data();
    case (fill_pattern)
      1: return '1;
      2: return '0;
      3: return {16{4'h3}};
      4: return {16{4'h5}};
      5: return {16{4'ha}};
      6: return {16{4'hc}};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // Inputs change at the falling edge, and tready is stable there, so the
  // handshake of the next rising edge is known when the beat is placed.
  always @(negedge mod_clk) begin : source
    if (current_busy && ready_seen) begin
      current_busy = 0;
      current_queued = 0;
    end
    if (!current_busy) begin
      if (tx_q.size() > 0) begin
        current_beat = tx_q.pop_front();
        current_busy = 1;
        current_queued = 1;
      end else if (fill_level > outstanding_words) begin
        current_beat.data = background_data();
        current_beat.user = 2'b00;
        current_beat.last = fill_last && $urandom_range(1);
        if (frame_period > 0 && background_count % frame_period == 0)
          current_beat.user = 2'b10;
        background_count++;
        current_busy = 1;
        current_queued = 0;
      end
    end
    s_axis_tvalid = current_busy;
    s_axis_tdata = current_busy ? current_beat.data : 64'h0;
    s_axis_tuser = current_busy ? current_beat.user : 2'b00;
    s_axis_tlast = current_busy ? current_beat.last : 1'b0;
    ready_seen = current_busy && (s_axis_tready === 1'b1);
  end

  // STIMULUS AND CHECK TASKS
  task automatic clocks(input int count);
    repeat (count) @(model_step);
  endtask

  task automatic until_edge(input longint target);
    while (edge_count < target)
      @(model_step);
  endtask

  task automatic send(input logic [63:0] data, input logic [1:0] user = 2'b00, input logic last = 1'b0);
    tx_q.push_back('{data: data, user: user, last: last});
  endtask

  task automatic flush();
    while (tx_q.size() > 0 || current_queued)
      @(model_step);
  endtask

  task automatic wait_idle();
    while (tx_q.size() > 0 || current_busy || port_q.size() > 0 || buffer_q.size() > 0 ||
           split_q.size() > 0 || scheduler_run)
      @(model_step);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send(register_word(address, value), 2'b01);
  endtask

  task automatic write_entry(input bit rail, input bit window, input logic [6:0] entry, input logic [63:0] value);
    send(entry_word(OP_LOW, rail, window, entry, value[31:0]), 2'b01);
    send(entry_word(OP_HIGH, rail, window, entry, value[63:32]), 2'b01);
  endtask

  task automatic swap_banks();
    send(swap_word(), 2'b01, 1'b1);
  endtask

  task automatic pulse_reset(input int periods);
    real offset;
    @(model_step);
    offset = (0.1 + 0.8 * real'($urandom_range(999)) / 1000.0) * mod_period_ns;
    #(offset);
    mod_rst_n = 1'b0;
    #(real'(periods) * mod_period_ns);
    mod_rst_n = 1'b1;
    while (!(reset_end_edge >= 0 && edge_count > reset_end_edge + 1 && sync_second))
      @(model_step);
  endtask

  task automatic default_registers();
    for (int k = 0; k < SKEW_TAPS; k++)
      write_register(8'(k), (k == REF_TAP) ? 16'd1024 : 16'd0);
    write_register(REG_GAIN_II, 16'd1024);
    write_register(REG_GAIN_IQ, 16'd0);
    write_register(REG_GAIN_QI, 16'd0);
    write_register(REG_GAIN_QQ, 16'd1024);
    write_register(REG_OFFSET_I, 16'd0);
    write_register(REG_OFFSET_Q, 16'd0);
    write_register(REG_DELAY_I, 16'd0);
    write_register(REG_DELAY_Q, 16'd0);
  endtask

  // TABLE IMAGES
  logic [63:0] image [2][2][128];  // rail, window, entry

  function automatic logic [15:0] random_sum(input int limit);
    return 16'($urandom_range(2*limit - 1) - limit);
  endfunction

  task automatic image_random(input int limit);
    for (int rail = 0; rail < 2; rail++)
      for (int window = 0; window < 2; window++)
        for (int entry = 0; entry < 128; entry++)
          image[rail][window][entry] = {random_sum(limit), random_sum(limit), random_sum(limit), random_sum(limit)};
  endtask

  task automatic image_file(input string name);
    logic [63:0] words [128];
    string path;
    int handle;
    for (int window = 0; window < 2; window++) begin
      path = $sformatf("tests/cases/rrc_%s_w%0d.hex", name, window);
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot read %s", path));
        continue;
      end
      $fclose(handle);
      for (int entry = 0; entry < 128; entry++)
        words[entry] = 'x;
      $readmemh(path, words);
      for (int entry = 0; entry < 128; entry++) begin
        if ($isunknown(words[entry]))
          fail($sformatf("%s has no entry %0d", path, entry));
        image[0][window][entry] = words[entry];
        image[1][window][entry] = words[entry];
      end
    end
  endtask

  task automatic load_image();
    for (int rail = 0; rail < 2; rail++)
      for (int window = 0; window < 2; window++)
        for (int entry = 0; entry < 128; entry++)
          write_entry(rail[0], window[0], 7'(entry), image[rail][window][entry]);
  endtask

  // both banks hold images, the first one active
  task automatic load_both(input int first_kind, input int second_kind);
    make_image(first_kind);
    load_image();
    swap_banks();
    make_image(second_kind);
    load_image();
    flush();
  endtask

  task automatic make_image(input int kind);
    case (kind)
      0: image_file("a035");
      1: image_file("a025");
      2: image_random(16384);
      3: image_random(2048);
      default: image_random(30000);
    endcase
  endtask

  // LATENCY
  task automatic measure_latency(output int latency);
    longint frames_before;
    longint observed_before;
    longint accept_edge;
    wait_idle();
    clocks(40);
    frames_before = frames_accepted;
    observed_before = observed_frames;
    send({$urandom, $urandom}, 2'b10);
    while (frames_accepted == frames_before)
      @(model_step);
    accept_edge = last_frame_accept;
    while (observed_frames == observed_before)
      @(model_step);
    latency = int'(observed_frame_edge - accept_edge - READ_AFTER_ACCEPT);
    $display("frame word accepted at edge %0d, dac_frame after edge %0d", accept_edge, observed_frame_edge);
  endtask

  // TESTS
  task automatic test_workload();
    int latency;
    longint start_count;
    longint start_edge;
    real start_ns;
    real end_ns;
    real throughput;
    longint window_words;

    make_image(0);
    load_image();
    swap_banks();
    flush();

    measure_latency(latency);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != 12)
      fail($sformatf("latency from an idle modulator is %0d clocks, specified 12", latency));

    // calibration of a typical analog chain
    write_register(8'h00, 16'(-12));
    write_register(8'h01, 16'(58));
    write_register(8'h02, 16'(1002));
    write_register(8'h03, 16'(-36));
    write_register(8'h04, 16'(15));
    write_register(8'h05, 16'(-3));
    write_register(REG_GAIN_II, 16'(1019));
    write_register(REG_GAIN_IQ, 16'(-21));
    write_register(REG_GAIN_QI, 16'(17));
    write_register(REG_GAIN_QQ, 16'(1031));
    write_register(REG_OFFSET_I, 16'(4));
    write_register(REG_OFFSET_Q, 16'(-3));
    write_register(REG_DELAY_I, 16'(1));
    flush();

    // the framer sends faster than the line rate, so the buffer fills and holds
    frame_period = 140;
    fill_level = 2 * BUFFER_WORDS;
    for (int count = 0; count < 2000 && outstanding_words < BUFFER_WORDS - 1; count++)
      @(model_step);
    clocks(64);
    start_count = data_accepted;
    while (data_accepted == start_count)
      @(model_step);
    start_count = data_accepted;
    start_edge = edge_count;
    start_ns = $realtime;
    window_words = 3 * BUFFER_WORDS;
    while (data_accepted < start_count + window_words)
      @(model_step);
    end_ns = $realtime;
    throughput = real'(64 * window_words) / (end_ns - start_ns) * 1000.0;
    $display("steady window: edges %0d to %0d, %0d words", start_edge, edge_count, window_words);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    $display("FIGURE throughput_mbps %0.1f", throughput);
    if (throughput < 2.0 * 1000.0 / mod_period_ns * 0.9999)
      fail($sformatf("throughput %0.1f Mbit/s is below two bits per clock", throughput));

    while (words_read < 4 * BUFFER_WORDS + 64)
      @(model_step);
    fill_level = 0;
    clocks(200);
    $display("buffer words read: %0d, peak fill %0d", words_read, outstanding_peak);
  endtask

  task automatic test_config();
    logic [7:0] addresses [14];
    logic [7:0] dropped [12];
    logic [15:0] value;
    logic [63:0] word;

    load_both(2, 3);
    fill_level = 3;
    frame_period = 16;
    fill_last = 1;
    clocks(400);
    swap_banks();
    clocks(400);

    // every register through its effect
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, REG_GAIN_II, REG_GAIN_IQ, REG_GAIN_QI,
                  REG_GAIN_QQ, REG_OFFSET_I, REG_OFFSET_Q, REG_DELAY_I, REG_DELAY_Q};
    for (int round = 0; round < 3; round++)
      foreach (addresses[index]) begin
        case (addresses[index])
          REG_DELAY_I, REG_DELAY_Q: value = 16'($urandom);
          REG_GAIN_II, REG_GAIN_QQ: value = {4'($urandom), 12'(700 + $urandom_range(600))};
          REG_OFFSET_I, REG_OFFSET_Q: value = {4'($urandom), 12'($urandom_range(400) - 200)};
          default: value = {4'($urandom), 12'($urandom_range(1200) - 600)};
        endcase
        if (round == 2)
          value = 16'($urandom);
        write_register(addresses[index], value);
        clocks(40);
      end

    // all registers at once, with the small tables active so that little saturates
    for (int round = 0; round < 24; round++) begin
      for (int k = 0; k < SKEW_TAPS; k++)
        write_register(8'(k), {4'($urandom), 12'($urandom_range(1400) - 700)});
      for (int index = 0; index < 4; index++)
        write_register(REG_GAIN_II + 8'(index), 16'($urandom));
      write_register(REG_OFFSET_I, {4'($urandom), 12'($urandom_range(600) - 300)});
      write_register(REG_OFFSET_Q, {4'($urandom), 12'($urandom_range(600) - 300)});
      write_register(REG_DELAY_I, 16'($urandom));
      write_register(REG_DELAY_Q, 16'($urandom));
      clocks(50);
    end
    default_registers();
    flush();
    clocks(40);

    // addresses that are not registers, and opcodes that are not words
    dropped = '{8'h06, 8'h07, 8'h08, 8'h0f, 8'h16, 8'h17, 8'h1a, 8'h1b, 8'h1f, 8'h20, 8'h90, 8'hff};
    foreach (dropped[index]) begin
      write_register(dropped[index], 16'($urandom));
      clocks(3);
    end
    foreach (addresses[index]) begin
      word = register_word(addresses[index], 16'($urandom));
      word[63:56] = (index % 2 == 0) ? 8'h00 : 8'h05 + 8'(index);
      send(word, 2'b01);
    end
    send({8'h81, 8'h00, REG_GAIN_II, 24'h0, 16'h0123}, 2'b01);
    send({8'hff, 8'h00, REG_OFFSET_I, 24'h0, 16'h07ff}, 2'b01);
    // ignored bits carry noise, and tuser[1] means nothing on a configuration word
    word = register_word(REG_OFFSET_Q, 16'hf015);
    word[55:48] = 8'ha5;
    word[39:16] = 24'h5a5a5a;
    send(word, 2'b11, 1'b1);
    flush();
    clocks(60);

    // packet rules, on the shadow bank
    entry_rules();
    swap_banks();
    flush();
    clocks(700);
    write_register(REG_OFFSET_Q, 16'h0);

    // cut packets on the entries that the fill patterns reach, then both banks read there
    packet_cuts();
    fill_level = 3;
    for (int round = 0; round < 2; round++) begin
      for (int pattern = 1; pattern <= 6; pattern++) begin
        fill_pattern = pattern;
        clocks(200);
      end
      swap_banks();
    end
    fill_pattern = 0;

    // random packets on the entries that the alternating data patterns reach
    decoder_fuzz(160);
    for (int round = 0; round < 2; round++) begin
      swap_banks();
      for (int pattern = 1; pattern <= 7; pattern++) begin
        fill_pattern = pattern % 7;
        clocks(110);
      end
    end
  endtask

  task automatic decoder_fuzz(input int count);
    logic [6:0] entries [4];
    logic [63:0] word;
    bit rail;
    bit window;
    logic [6:0] entry;
    entries = '{7'd0, 7'd127, 7'd42, 7'd85};
    for (int index = 0; index < count; index++) begin
      rail = 1'($urandom);
      window = 1'($urandom);
      entry = entries[$urandom_range(3)];
      case ($urandom_range(11))
        0, 1, 2, 3: send(entry_word(OP_LOW, rail, window, entry, {random_sum(12000), random_sum(12000)}), 2'b01,
                         $urandom_range(3) == 0);
        4, 5, 6, 7: send(entry_word(OP_HIGH, rail, window, entry, {random_sum(12000), random_sum(12000)}), 2'b01,
                         $urandom_range(3) == 0);
        8: send({$urandom, $urandom}, {1'($urandom), 1'b0}, 1'($urandom));
        9: write_register(REG_OFFSET_I, 16'($urandom_range(40) - 20));
        10: begin
          word = entry_word(8'($urandom_range(250) + 5), rail, window, entry, $urandom);
          send(word, 2'b01, 1'($urandom));
        end
        default: begin
          if ($urandom_range(20) == 0)
            swap_banks();
          write_entry(rail, window, entry, {random_sum(12000), random_sum(12000), random_sum(12000),
                                            random_sum(12000)});
        end
      endcase
    end
    flush();
  endtask

  // Writes to the shadow bank that must be dropped or kept by the packet rules.
  task automatic entry_rules();
    logic [63:0] word;
    // high half alone
    send(entry_word(OP_HIGH, 0, 0, 7'd5, 32'h7fff_7fff), 2'b01);
    // low half with tlast
    send(entry_word(OP_LOW, 0, 1, 7'd6, 32'h8000_8000), 2'b01, 1'b1);
    send(entry_word(OP_HIGH, 0, 1, 7'd6, 32'h8000_8000), 2'b01);
    // data word between the halves
    send(entry_word(OP_LOW, 1, 0, 7'd7, 32'h4000_c000), 2'b01);
    send({$urandom, $urandom}, 2'b00);
    send(entry_word(OP_HIGH, 1, 0, 7'd7, 32'h4000_c000), 2'b01);
    // register write between the halves
    send(entry_word(OP_LOW, 1, 1, 7'd8, 32'h3000_d000), 2'b01);
    write_register(REG_OFFSET_Q, 16'd9);
    send(entry_word(OP_HIGH, 1, 1, 7'd8, 32'h3000_d000), 2'b01);
    // halves of different entries or tables
    send(entry_word(OP_LOW, 0, 0, 7'd9, 32'h2000_e000), 2'b01);
    send(entry_word(OP_HIGH, 0, 0, 7'd10, 32'h2000_e000), 2'b01);
    send(entry_word(OP_LOW, 0, 0, 7'd11, 32'h2000_e000), 2'b01);
    send(entry_word(OP_HIGH, 1, 0, 7'd11, 32'h2000_e000), 2'b01);
    send(entry_word(OP_LOW, 0, 0, 7'd12, 32'h2000_e000), 2'b01);
    send(entry_word(OP_HIGH, 0, 1, 7'd12, 32'h2000_e000), 2'b01);
    // an unknown opcode between the halves
    send(entry_word(OP_LOW, 1, 1, 7'd13, 32'h1234_5678), 2'b01);
    send(entry_word(8'h07, 1, 1, 7'd13, 32'h1234_5678), 2'b01);
    send(entry_word(OP_HIGH, 1, 1, 7'd13, 32'h1234_5678), 2'b01);
    // a second low half replaces the first
    send(entry_word(OP_LOW, 0, 1, 7'd14, 32'h1111_2222), 2'b01);
    send(entry_word(OP_LOW, 0, 1, 7'd14, 32'h0333_f444), 2'b01);
    send(entry_word(OP_HIGH, 0, 1, 7'd14, 32'h0555_f666), 2'b01);
    // ignored bits carry noise
    word = entry_word(OP_LOW, 1, 0, 7'd15, 32'h0a0b_0c0d);
    word[55:50] = 6'h2a;
    word[47] = 1'b1;
    word[39:32] = 8'hc3;
    send(word, 2'b01);
    word = entry_word(OP_HIGH, 1, 0, 7'd15, 32'hf0e0_0d0c);
    word[55:50] = 6'h15;
    word[39:32] = 8'h3c;
    send(word, 2'b01, 1'b1);
    // plain entries in every table
    for (int rail = 0; rail < 2; rail++)
      for (int window = 0; window < 2; window++)
        write_entry(rail[0], window[0], 7'($urandom_range(127)),
                    {random_sum(12000), random_sum(12000), random_sum(12000), random_sum(12000)});
    // halves with idle clocks between them, and with a swap between them
    flush();
    send(entry_word(OP_LOW, 1, 0, 7'd17, 32'h0700_f900), 2'b01);
    flush();
    clocks(9);
    send(entry_word(OP_HIGH, 1, 0, 7'd17, 32'h0b00_f500), 2'b01);
    send(entry_word(OP_LOW, 0, 1, 7'd18, 32'h4400_4400), 2'b01);
    swap_banks();
    send(entry_word(OP_HIGH, 0, 1, 7'd18, 32'h4400_4400), 2'b01);
    swap_banks();
    // a high half that repeats after its entry was written
    send(entry_word(OP_HIGH, 0, 0, 7'd16, 32'h6000_6000), 2'b01);
    send(entry_word(OP_LOW, 0, 0, 7'd16, 32'h0100_0200), 2'b01);
    send(entry_word(OP_HIGH, 0, 0, 7'd16, 32'h0300_0400), 2'b01);
    send(entry_word(OP_HIGH, 0, 0, 7'd16, 32'h6000_6000), 2'b01);
    flush();
  endtask

  // Apart from the two whole entries, every high half here must be dropped,
  // so the entries keep their known contents. Half of the cases leave the
  // stream idle before the high half, because a decoder that forgets a cut
  // while no word is accepted passes the back-to-back cases.
  task automatic packet_cuts();
    logic [31:0] half [24];
    foreach (half[index])
      half[index] = {random_sum(12000), random_sum(12000)};
    fill_level = 0;

    // cut, then idle clocks before the high half
    send(entry_word(OP_LOW, 0, 0, 7'd0, half[0]), 2'b01, 1'b1);
    idle_then_high(0, 0, 7'd0, half[1], 0);
    send(entry_word(OP_LOW, 0, 1, 7'd127, half[2]), 2'b01);
    send(entry_word(OP_LOW, 0, 1, 7'd127, half[3]), 2'b00);  // data word shaped like a low half
    idle_then_high(0, 1, 7'd127, half[4], 1);
    send(entry_word(OP_LOW, 1, 0, 7'd42, half[5]), 2'b01);
    write_register(REG_OFFSET_Q, 16'h0);
    idle_then_high(1, 0, 7'd42, half[6], 2);
    write_entry(1, 1, 7'd85, {half[7], half[8]});
    idle_then_high(1, 1, 7'd85, half[9], 0);
    send(entry_word(OP_LOW, 0, 0, 7'd127, half[10]), 2'b01);
    send(entry_word(8'h07, 0, 0, 7'd127, half[10]), 2'b01);
    idle_then_high(0, 0, 7'd127, half[11], 4);
    send(entry_word(OP_LOW, 0, 1, 7'd0, half[12]), 2'b01);
    send(entry_word(OP_HIGH, 0, 1, 7'd1, half[13]), 2'b01);
    idle_then_high(0, 1, 7'd0, half[13], 1);
    send(entry_word(OP_LOW, 1, 0, 7'd85, half[14]), 2'b01);
    send(entry_word(OP_LOW, 1, 0, 7'd85, half[15]), 2'b01, 1'b1);
    idle_then_high(1, 0, 7'd85, half[16], 0);

    // cut, with the high half right behind
    send(entry_word(OP_LOW, 1, 1, 7'd42, half[17]), 2'b01);
    send(entry_word(OP_LOW, 1, 1, 7'd42, half[17]), 2'b00);
    send(entry_word(OP_HIGH, 1, 1, 7'd42, half[18]), 2'b01);
    send(entry_word(OP_LOW, 0, 0, 7'd85, half[19]), 2'b01);
    write_register(REG_OFFSET_Q, 16'h0);
    send(entry_word(OP_HIGH, 0, 0, 7'd85, half[19]), 2'b01);
    write_entry(0, 1, 7'd42, {half[20], half[21]});
    send(entry_word(OP_HIGH, 0, 1, 7'd42, half[22]), 2'b01);
    send(entry_word(OP_LOW, 1, 0, 7'd0, half[23]), 2'b01, 1'b1);
    send(entry_word(OP_HIGH, 1, 0, 7'd0, half[23]), 2'b01);
    send(entry_word(OP_LOW, 1, 1, 7'd127, half[0]), 2'b01);
    send(entry_word(8'h07, 1, 1, 7'd127, half[0]), 2'b01);
    send(entry_word(OP_HIGH, 1, 1, 7'd127, half[1]), 2'b01);

    // a swap between the halves, so a wrong write lands in the other bank
    send(entry_word(OP_LOW, 0, 1, 7'd85, half[2]), 2'b01);
    swap_banks();
    idle_then_high(0, 1, 7'd85, half[3], 2);
    flush();
  endtask

  task automatic idle_then_high(input bit rail, input bit window, input logic [6:0] entry, input logic [31:0] half,
                                input int idle);
    flush();
    clocks(idle);
    send(entry_word(OP_HIGH, rail, window, entry, half), 2'b01);
  endtask

  task automatic test_swap();
    load_both(0, 1);
    fill_level = 3;
    frame_period = 24;
    clocks(300);

    // mid-stream swaps between the two roll-off tables
    repeat (4) begin
      clocks(60 + $urandom_range(90));
      swap_banks();
    end
    clocks(100);

    // two swaps, back to back and two clocks apart
    swap_banks();
    swap_banks();
    clocks(100);
    swap_banks();
    write_register(REG_OFFSET_I, 16'd0);
    swap_banks();
    clocks(100);

    // a write packet followed at once by a swap, with the windows on the last entry written
    fill_pattern = 1;
    clocks(150);
    for (int rail = 0; rail < 2; rail++)
      for (int window = 0; window < 2; window++)
        write_entry(rail[0], window[0], 7'd127,
                    {random_sum(15000), random_sum(15000), random_sum(15000), random_sum(15000)});
    swap_banks();
    clocks(150);
    fill_pattern = 2;
    clocks(150);
    for (int rail = 0; rail < 2; rail++)
      for (int window = 0; window < 2; window++)
        write_entry(rail[0], window[0], 7'd0,
                    {random_sum(15000), random_sum(15000), random_sum(15000), random_sum(15000)});
    swap_banks();
    clocks(150);

    // a long packet and a swap in random data
    fill_pattern = 0;
    for (int index = 0; index < 40; index++)
      write_entry(index[0], index[1], 7'($urandom_range(127)),
                  {random_sum(15000), random_sum(15000), random_sum(15000), random_sum(15000)});
    swap_banks();
    clocks(400);
    swap_banks();
    swap_banks();
    swap_banks();
    clocks(300);
  endtask

  localparam int IMPULSE [4] = '{1600, -3200, 4800, 8000};

  // Only the newest symbol counts and only on window 0, so a single 1 symbol
  // gives four known samples on its rail.
  task automatic image_impulse();
    for (int rail = 0; rail < 2; rail++)
      for (int entry = 0; entry < 128; entry++) begin
        image[rail][0][entry] = (entry % 2 == 1) ?
          {16'(IMPULSE[3]), 16'(IMPULSE[2]), 16'(IMPULSE[1]), 16'(IMPULSE[0])} : 64'h0;
        image[rail][1][entry] = 64'h0;
      end
  endtask

  task automatic frame_probe(input int new_delay_i, input int new_delay_q);
    longint frames_before;
    longint observed_before;
    longint accept_edge;
    longint expected_edge;
    longint first_sample;
    int lane;

    write_register(REG_DELAY_I, 16'(new_delay_i));
    write_register(REG_DELAY_Q, 16'(new_delay_q));
    wait_idle();
    clocks(40);
    frames_before = frames_accepted;
    observed_before = observed_frames;
    send(64'h3, 2'b10);
    while (frames_accepted == frames_before)
      @(model_step);
    accept_edge = last_frame_accept;
    while (observed_frames == observed_before)
      @(model_step);
    clocks(8);

    expected_edge = accept_edge + READ_AFTER_ACCEPT + 2 + PATH_EDGES + (REF_TAP + new_delay_i) / 4;
    lane = (REF_TAP + new_delay_i) % 4;
    if (observed_frame_edge != expected_edge)
      fail($sformatf("delay_i %0d: dac_frame after edge %0d, expected %0d", new_delay_i,
                     observed_frame_edge, expected_edge));
    first_sample = 4*observed_frame_edge + lane;
    for (int p = 0; p < 4; p++) begin
      if (seen_i[sample_slot(first_sample + p)] != IMPULSE[p] / 16)
        fail($sformatf("delay_i %0d: I phase %0d in sample %0d is %0d, expected %0d", new_delay_i, p,
                       first_sample + p, seen_i[sample_slot(first_sample + p)], IMPULSE[p] / 16));
      if (seen_q[sample_slot(first_sample + 2 + new_delay_q - new_delay_i + p)] != IMPULSE[p] / 16)
        fail($sformatf("delay_q %0d: Q phase %0d is %0d, expected %0d two samples after I", new_delay_q, p,
                       seen_q[sample_slot(first_sample + 2 + new_delay_q - new_delay_i + p)], IMPULSE[p] / 16));
    end
    if (seen_i[sample_slot(first_sample - 1)] != 0 || seen_q[sample_slot(first_sample + 1 + new_delay_q - new_delay_i)] != 0)
      fail("samples before the first symbol are not zero");
  endtask

  task automatic test_frame();
    int pairs [12][2];
    image_impulse();
    load_image();
    swap_banks();
    flush();

    pairs = '{'{0, 0}, '{1, 0}, '{2, 2}, '{3, 1}, '{4, 0}, '{5, 7}, '{6, 6}, '{9, 3}, '{12, 12},
              '{15, 15}, '{0, 15}, '{13, 4}};
    foreach (pairs[index])
      frame_probe(pairs[index][0], pairs[index][1]);

    // frames in a running stream
    fill_level = 3;
    frame_period = 3;
    make_image(3);
    load_image();
    swap_banks();
    clocks(300);
    write_register(REG_DELAY_I, 16'd7);
    write_register(REG_DELAY_Q, 16'd2);
    clocks(300);
    write_register(REG_DELAY_I, 16'd14);
    clocks(300);
  endtask

  task automatic test_idle();
    int latency;
    int first_latency;
    int phases [6];
    longint slot;

    make_image(2);
    load_image();
    swap_banks();
    flush();

    // latency from several start phases, each after the scheduler has stopped
    phases = '{0, 5, 13, 31, 46, 77};
    first_latency = -1;
    foreach (phases[index]) begin
      wait_idle();
      clocks(phases[index]);
      measure_latency(latency);
      if (first_latency < 0)
        first_latency = latency;
      else if (latency != first_latency)
        fail($sformatf("latency %0d after phase %0d differs from %0d", latency, phases[index], first_latency));
    end
    $display("FIGURE latency_cycles %0d", first_latency);
    if (first_latency != 12)
      fail($sformatf("latency from an idle modulator is %0d clocks, specified 12", first_latency));

    // a second word written just before, at and after the next read slot
    for (int offset = -4; offset <= 4; offset++) begin
      wait_idle();
      clocks(40);
      send({$urandom, $urandom});
      while (scheduler_run == 0)
        @(model_step);
      slot = next_slot;
      until_edge(slot + offset - 3);
      send({$urandom, $urandom}, 2'b10);
      flush();
    end

    // underflow and restart in a gapped stream
    wait_idle();
    for (int index = 0; index < 60; index++) begin
      send({$urandom, $urandom}, (index % 5 == 0) ? 2'b10 : 2'b00);
      clocks(24 + $urandom_range(20));
    end
    wait_idle();
    clocks(20);
  endtask

  task automatic test_burst();
    make_image(2);
    load_image();
    swap_banks();
    flush();

    // full-rate bursts longer than two read slots
    frame_period = 20;
    for (int index = 0; index < 70; index++)
      send({$urandom, $urandom}, (index % 20 == 0) ? 2'b10 : 2'b00);
    flush();
    clocks(30);
    for (int index = 0; index < 100; index++)
      send({$urandom, $urandom}, (index % 20 == 0) ? 2'b10 : 2'b00);
    flush();

    // until the buffer is full, and on against a full buffer
    fill_level = 2 * BUFFER_WORDS;
    for (int count = 0; count < 2000 && outstanding_words < BUFFER_WORDS; count++)
      @(model_step);
    clocks(300);
    fill_level = 0;
    wait_idle();
    clocks(20);
    $display("peak fill %0d words, %0d words read", outstanding_peak, words_read);
    if (outstanding_peak != BUFFER_WORDS)
      fail($sformatf("the buffer filled to %0d words, it holds %0d", outstanding_peak, BUFFER_WORDS));
  endtask

  task automatic test_reset();
    longint low_entry_value;
    bit live_before;

    load_both(2, 3);
    fill_level = 3;
    frame_period = 11;
    clocks(200);

    // in mid-traffic with tvalid held high, at the minimum length
    pulse_reset(4);
    clocks(3);
    if (first_accept_after_reset != reset_end_edge + 1)
      fail($sformatf("first word after reset accepted at edge %0d, expected %0d",
                     first_accept_after_reset, reset_end_edge + 1));
    clocks(200);

    // with the buffer full and the source blocked
    fill_level = 2 * BUFFER_WORDS;
    clocks(400);
    pulse_reset(4);
    clocks(3);
    if (first_accept_after_reset != reset_end_edge + 1)
      fail("no word accepted in the first clock after reset");
    fill_level = 3;
    clocks(200);

    // between the two halves of a table entry; bank 0 is active after reset, bank 1 is the shadow
    send(entry_word(OP_LOW, 0, 0, 7'd33, 32'h7000_9000), 2'b01);
    flush();
    pulse_reset(4);
    send(entry_word(OP_HIGH, 0, 0, 7'd33, 32'h7000_9000), 2'b01);
    send(entry_word(OP_LOW, 1, 1, 7'd34, 32'h6100_9100), 2'b01);
    send({$urandom, $urandom}, 2'b00);
    send(entry_word(OP_HIGH, 1, 1, 7'd34, 32'h6100_9100), 2'b01);
    swap_banks();
    flush();
    clocks(500);

    // inside a packet, with a configuration word as the first access after reset
    fill_level = 0;
    wait_idle();
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          write_register(REG_GAIN_II, 16'(900 + 10 * index));
          write_register(8'(index), 16'(100 * index - 200));
          write_entry(index[0], index[1], 7'(40 + index), {random_sum(9000), random_sum(9000),
                                                            random_sum(9000), random_sum(9000)});
        end
        swap_banks();
      end
      begin
        clocks(7);
        pulse_reset(4);
      end
    join
    fill_level = 3;
    flush();
    clocks(400);

    // from random start states
    for (int round = 0; round < 6; round++) begin
      random_traffic(40 + $urandom_range(150));
      pulse_reset(4 + ((round % 3 == 2) ? $urandom_range(12) : 0));
      tx_q.delete();
      fill_level = 3;
      clocks(150);
    end
    tx_q.delete();
    fill_level = 3;
    clocks(200);
  endtask

  // Random words of every kind, for start states of the reset test.
  task automatic random_traffic(input int count);
    int kind;
    fill_level = $urandom_range(1) ? 3 : 2 * BUFFER_WORDS;
    frame_period = 1 + $urandom_range(6);
    for (int index = 0; index < count; index++) begin
      kind = $urandom_range(9);
      case (kind)
        0: write_register(8'($urandom_range(5)), 16'($urandom_range(1500) - 300));
        1: write_register(8'h10 + 8'($urandom_range(5)), 16'($urandom_range(2000) - 500));
        2: write_register(8'h18 + 8'($urandom_range(1)), 16'($urandom));
        3: write_entry($urandom_range(1), $urandom_range(1), 7'($urandom),
                       {random_sum(14000), random_sum(14000), random_sum(14000), random_sum(14000)});
        4: swap_banks();
        5: send(entry_word(OP_LOW, $urandom_range(1), $urandom_range(1), 7'($urandom), $urandom), 2'b01);
        default: send({$urandom, $urandom}, {$urandom_range(1) == 1, 1'b0});
      endcase
      if ($urandom_range(3) == 0)
        clocks($urandom_range(8));
    end
  endtask

  // Partial sums of 20000 and 20000 must clip to 32767 before the 12-bit stage.
  task automatic image_extreme();
    logic [15:0] choices [8];
    choices = '{16'h7fff, 16'h8000, 16'(20000), 16'(-20000), 16'h7ff0, 16'h8010, 16'h0000, 16'hffff};
    for (int rail = 0; rail < 2; rail++)
      for (int window = 0; window < 2; window++) begin
        for (int entry = 0; entry < 128; entry++)
          for (int p = 0; p < 4; p++)
            image[rail][window][entry][16*p +: 16] = ($urandom_range(3) == 0) ? random_sum(32768)
                                                                                : choices[$urandom_range(7)];
        image[rail][window][127] = {4{16'(20000)}};
        image[rail][window][0] = {4{16'(-20000)}};
      end
  endtask

  // Gains whose Booth groups cover every digit pattern, all odd so that they invert modulo 2^14
  localparam int PATTERN_GAINS [9] = '{2047, -1, -2047, 1365, -1365, 585, -585, 1, 1023};

  function automatic int residue(input longint value);
    return int'(((value % 16384) + 16384) % 16384);
  endfunction

  // Samples for one lane that put both matrix sums at the given residue of
  // the 2^14 output step, so that an error of one LSB in either product
  // moves the rounded output.
  task automatic boundary_samples(input int gii, input int giq, input int gqi, input int gqq, input int target,
                                  output int yi, output int yq);
    int inverse;
    int candidate;
    int need;
    longint sum_i;
    longint sum_q;
    inverse = giq;
    repeat (4)
      inverse = inverse * (2 - giq * inverse);
    yi = 0;
    yq = 0;
    for (int step = 0; step < 16384; step++) begin
      candidate = (step % 2 == 0) ? step / 2 : -(step + 1) / 2;
      need = residue(longint'(inverse) * (target - 8192 - longint'(gii) * candidate));
      if (need >= 8192)
        need -= 16384;
      sum_i = longint'(gii) * candidate + longint'(giq) * need;
      sum_q = longint'(gqi) * candidate + longint'(gqq) * need;
      if (residue(sum_q + 8192) == target && sum_i > -30000000 && sum_i < 30000000 &&
          sum_q > -30000000 && sum_q < 30000000) begin
        yi = candidate;
        yq = need;
        return;
      end
    end
  endtask

  // With all-zero data both windows address entry 0, so entry 0 of window 0
  // sets the samples of each lane.
  task automatic rounding_edges(input int cases);
    int gains [4];
    int yi;
    int yq;
    logic [15:0] phase_i [4];
    logic [15:0] phase_q [4];
    fill_pattern = 2;
    fill_level = 3;
    default_registers();
    clocks(120);
    for (int index = 0; index < cases; index++) begin
      for (int g = 0; g < 4; g++)
        gains[g] = PATTERN_GAINS[(index + g * (1 + index / 9)) % 9];
      for (int lane = 0; lane < 4; lane++) begin
        boundary_samples(gains[0], gains[1], gains[2], gains[3], (lane < 2) ? 16383 : 0, yi, yq);
        phase_i[(lane - REF_TAP + 8) % 4] = 16'(yi);
        phase_q[(lane - REF_TAP - 2 + 8) % 4] = 16'(yq);
      end
      write_entry(0, 0, 7'd0, {phase_i[3], phase_i[2], phase_i[1], phase_i[0]});
      write_entry(1, 0, 7'd0, {phase_q[3], phase_q[2], phase_q[1], phase_q[0]});
      write_entry(0, 1, 7'd0, 64'h0);
      write_entry(1, 1, 7'd0, 64'h0);
      swap_banks();
      for (int g = 0; g < 4; g++)
        write_register(REG_GAIN_II + 8'(g), 16'(gains[g]));
      clocks(45);
    end
    fill_pattern = 0;
  endtask

  task automatic expect_all_lanes(input int value);
    for (int lane = 0; lane < 4; lane++)
      if (lane_value(dac_i, lane) != value || lane_value(dac_q, lane) != value)
        fail($sformatf("dac_i %h dac_q %h, every lane expected at %0d", dac_i, dac_q, value));
  endtask

  task automatic test_extreme();
    int settings [5][12];
    image_extreme();
    load_image();
    swap_banks();
    flush();

    // clipping in the window sum
    fill_pattern = 1;
    fill_level = 3;
    clocks(200);
    expect_all_lanes(2047);
    fill_pattern = 2;
    clocks(200);
    expect_all_lanes(-2048);
    fill_pattern = 0;
    clocks(200);

    // coefficients, gains and offsets at their limits
    settings = '{'{2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047, 2047},
                 '{-2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048, -2048},
                 '{2047, -2048, 2047, -2048, 2047, -2048, -2048, 2047, 2047, -2048, 1000, -1000},
                 '{0, 0, 1024, 0, 0, 0, 1024, 1024, 1024, 1024, -2048, 2047},
                 '{-1024, 512, 1536, 700, -900, 2000, -1024, 300, -200, -1024, 37, -99}};
    for (int round = 0; round < 5; round++) begin
      for (int k = 0; k < SKEW_TAPS; k++)
        write_register(8'(k), 16'(settings[round][k]));
      for (int index = 0; index < 6; index++)
        write_register(REG_GAIN_II + 8'(index), 16'(settings[round][6 + index]));
      fill_pattern = round % 3;
      clocks(120);
      fill_pattern = 0;
      clocks(150);
    end
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < SKEW_TAPS; k++)
        write_register(8'(k), 16'($urandom));
      for (int index = 0; index < 6; index++)
        write_register(REG_GAIN_II + 8'(index), 16'($urandom));
      write_register(REG_DELAY_I, 16'($urandom));
      write_register(REG_DELAY_Q, 16'($urandom));
      clocks(150);
    end

    // Booth groups of all ones in every coefficient and gain
    make_image(3);
    load_image();
    swap_banks();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SKEW_TAPS; k++)
        write_register(8'(k), (round == 1 || k == REF_TAP) ? 16'h03ff : 16'h0fff);
      write_register(REG_GAIN_II, (round == 0) ? 16'h07ff : 16'h0fff);
      write_register(REG_GAIN_IQ, (round == 0) ? 16'h0fff : 16'h07ff);
      write_register(REG_GAIN_QI, (round == 0) ? 16'h0fff : 16'h07ff);
      write_register(REG_GAIN_QQ, (round == 0) ? 16'h07ff : 16'h0fff);
      write_register(REG_OFFSET_I, 16'($urandom));
      write_register(REG_OFFSET_Q, 16'($urandom));
      clocks(500);
    end

    rounding_edges(36);

    // random settings, with small tables so that little clips
    for (int round = 0; round < 20; round++) begin
      for (int k = 0; k < SKEW_TAPS; k++)
        write_register(8'(k), 16'($urandom));
      for (int index = 0; index < 6; index++)
        write_register(REG_GAIN_II + 8'(index), 16'($urandom));
      clocks(60);
    end
  endtask

  task automatic test_mbus();
    longint checked_before;
    load_both(2, 3);
    fill_level = 3;
    frame_period = 9;
    clocks(400);
    checked_before = bus_checked;
    pulse_reset(4);
    clocks(200);
    pulse_reset(9);
    clocks(200);
    pulse_reset(5);
    clocks(1000);
    if (bus_checked - checked_before < 1000)
      fail($sformatf("only %0d bus cycles checked", bus_checked - checked_before));
    $display("bus cycles checked: %0d", bus_checked);
  endtask

  // MODEL CASE
  // The reference model's case starts its sample lines at the I sample of the
  // frame's first symbol, the lane that dac_frame marks, with Q in the same
  // sample slot.
  localparam int CASE_WORDS = 40;
  localparam int CASE_LINES = 5184;

  task automatic test_model();
    logic [63:0] words [2*CASE_WORDS];
    logic [11:0] lines [2*CASE_LINES];
    string words_path;
    string lines_path;
    int handle;
    longint observed_before;
    longint first_sample;
    longint sample;
    int file_i;
    int file_q;
    int model_misses;
    int bench_misses;

    words_path = "tests/cases/stream_a035_words.hex";
    lines_path = "tests/cases/stream_a035_dac.hex";
    foreach (words[index])
      words[index] = 'x;
    foreach (lines[index])
      lines[index] = 'x;
    handle = $fopen(words_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", words_path));
      return;
    end
    $fclose(handle);
    handle = $fopen(lines_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", lines_path));
      return;
    end
    $fclose(handle);
    $readmemh(words_path, words);
    $readmemh(lines_path, lines);

    // the case has rrc_a035 in bank 0 and reset registers
    make_image(1);
    load_image();
    swap_banks();
    make_image(0);
    load_image();
    swap_banks();
    flush();
    wait_idle();
    clocks(40);

    observed_before = observed_frames;
    for (int index = 0; index < CASE_WORDS; index++)
      send(words[2*index + 1], words[2*index][1:0]);
    while (observed_frames == observed_before)
      @(model_step);
    first_sample = 4*observed_frame_edge + (REF_TAP + delay_i) % 4;

    model_misses = 0;
    bench_misses = 0;
    for (int line = 0; line < CASE_LINES; line++) begin
      sample = first_sample + line;
      until_edge(sample / 4 + 2);
      file_i = int'($signed(lines[2*line]));
      file_q = int'($signed(lines[2*line + 1]));
      if ($isunknown({lines[2*line], lines[2*line + 1]})) begin
        fail($sformatf("%s has no line %0d", lines_path, line));
        break;
      end
      if (seen_i[sample_slot(sample)] != file_i || seen_q[sample_slot(sample)] != file_q) begin
        model_misses++;
        if (model_misses <= 5)
          fail($sformatf("case line %0d: pins show I %0d Q %0d, the model gives I %0d Q %0d", line,
                         seen_i[sample_slot(sample)], seen_q[sample_slot(sample)], file_i, file_q));
      end
      if (!predicted_known[sample_slot(sample)] || predicted_i[sample_slot(sample)] != file_i ||
          predicted_q[sample_slot(sample)] != file_q) begin
        bench_misses++;
        if (bench_misses <= 5)
          fail($sformatf("case line %0d: the bench predicts I %0d Q %0d (known %0d), the model gives I %0d Q %0d",
                         line, predicted_i[sample_slot(sample)], predicted_q[sample_slot(sample)],
                         predicted_known[sample_slot(sample)], file_i, file_q));
      end
    end
    $display("model case: %0d lines, %0d differ from the pins, %0d from the bench", CASE_LINES, model_misses,
             bench_misses);
    clocks(20);
  endtask

  // MAIN
  int unsigned seed = 1;
  real watchdog_ns;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", mod_period_ns));
    $display("test %s, seed %0d, mod_clk %0.4f ns, bus_clk %0.4f ns", test_name, seed, mod_period_ns,
             bus_period_ns);

    mod_rst_n = 1'b0;
    #(8.3 * mod_period_ns);
    mod_rst_n = 1'b1;
    while (!(model_live && sync_second && !reset_prev))
      @(model_step);

    case (test_name)
      "workload": test_workload();
      "config": test_config();
      "swap": test_swap();
      "frame": test_frame();
      "idle": test_idle();
      "burst": test_burst();
      "reset": test_reset();
      "extreme": test_extreme();
      "mbus": test_mbus();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin : watchdog
    watchdog_ns = 60000.0 * 0.8888;
    #1;
    if (test_name == "workload")
      watchdog_ns = 60000.0 * mod_period_ns;
    else
      watchdog_ns = 30000.0 * mod_period_ns;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

endmodule
