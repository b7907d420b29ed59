// Framer stream port registers, ready and the buffer's holding register.
module mod_ingest (
  input  logic        clk,
  input  logic        reset,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  output logic        word_accepted,
  output logic        config_valid,
  output logic [63:0] port_word,
  output logic        port_last,

  input  logic        buffer_write,   // holding register is written this clock
  input  logic        read_active,    // buffer read this clock
  input  logic        read_next,      // buffer read in the next clock
  output logic        hold_valid,
  output logic [63:0] hold_word,
  output logic        hold_frame
);

  logic       ready;
  logic       accept;
  logic       port_accept;
  logic [1:0] port_user;
  logic       port_stalled;
  logic       port_data_valid;
  logic       hold_load;
  logic       hold_valid_next;
  logic       port_new_data;
  logic       accept_data;
  logic [8:0] words_held;   // data words accepted before the last edge and not yet read
  logic       full_now;
  logic       full_but_one;
  logic       full_next;

  // PORT REGISTERS

  assign s_axis_tready = ready & ~reset;
  assign accept = s_axis_tvalid & s_axis_tready;

  // The word registers keep their value while ready is low, because a data
  // word can wait here for one clock at a read slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_accept <= 1'b0;
      port_word <= '0;
      port_last <= 1'b0;
      port_user <= '0;
    end else begin
      port_accept <= accept;
      if (ready) begin
        port_word <= s_axis_tdata;
        port_last <= s_axis_tlast;
        port_user <= s_axis_tuser;
      end
    end
  end

  assign word_accepted = port_accept;
  assign config_valid = port_accept & port_user[0];
  assign port_data_valid = (port_accept & ~port_user[0]) | port_stalled;

  // HOLDING REGISTER

  assign hold_load = port_data_valid & (~hold_valid | buffer_write);
  assign hold_valid_next = hold_load | (hold_valid & ~buffer_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      port_stalled <= 1'b0;
      hold_word <= '0;
      hold_frame <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      port_stalled <= port_data_valid & ~hold_load;
      if (hold_load) begin
        hold_word <= port_word;
        hold_frame <= port_user[1];
      end
    end
  end

  // READY

  assign port_new_data = port_accept & ~port_user[0];
  assign accept_data = accept & ~s_axis_tuser[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      words_held <= '0;
    end else begin
      words_held <= words_held + 9'(port_new_data) - 9'(read_active);
    end
  end

  // The buffer is full at 256 words, counting the holding and port registers.
  // The count after the coming edge is worked out from these two flags, the
  // current read and the word offered now, so the input valid only drives the
  // last selects.
  assign full_now = (words_held == 9'd256) | ((words_held == 9'd255) & port_new_data);
  assign full_but_one = (words_held >= 9'd255) | ((words_held == 9'd254) & port_new_data);
  assign full_next = read_active ? (accept_data & full_now) : (accept_data ? full_but_one : full_now);

  // Ready resets high so that it is up in the first clock after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
    end else begin
      ready <= ~(read_next & hold_valid_next) & ~full_next;
    end
  end

endmodule
