// OQPSK modulator block with the memory bus pass-through.
module anatase_mod #(
  parameter int SKEW_TAPS = 8
) (
  input  logic         mod_clk,
  input  logic         mod_rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  output logic [47:0]  dac_i,
  output logic [47:0]  dac_q,
  output logic         dac_frame,

  input  logic         bus_clk,
  input  logic [527:0] mbus_in,
  output logic [527:0] mbus_out,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic                   reset_n_sync;
  logic                   reset;

  logic                   word_accepted;
  logic                   config_valid;
  logic [63:0]            port_word;
  logic                   port_last;
  logic                   hold_valid;
  logic [63:0]            hold_word;
  logic                   hold_frame;
  logic                   buffer_write;
  logic                   read_active;
  logic                   read_next;

  logic                   word_load;
  logic [63:0]            word_data;
  logic                   word_frame;
  logic [13:0]            window_i;
  logic [13:0]            window_q;
  logic                   sum_frame;

  logic [SKEW_TAPS*12-1:0] skew_coef;
  logic [11:0]            gain_ii;
  logic [11:0]            gain_iq;
  logic [11:0]            gain_qi;
  logic [11:0]            gain_qq;
  logic [11:0]            offset_i;
  logic [11:0]            offset_q;
  logic [3:0]             delay_i;
  logic [3:0]             delay_q;
  logic [3:0]             table_write;
  logic [6:0]             table_entry;
  logic [63:0]            table_data;
  logic                   swap_request;
  logic                   read_select;
  logic                   mux_select;

  logic [63:0]            sum_i;
  logic [63:0]            sum_q;
  logic [63:0]            align_i;
  logic [63:0]            align_q;
  logic [3:0]             align_frame;
  logic [63:0]            skew_i;
  logic [63:0]            skew_q;
  logic [3:0]             skew_frame;

  // RESET

  mod_sync u_reset_sync (
    .clk(mod_clk),
    .async_in(mod_rst_n),
    .sync_out(reset_n_sync)
  );

  assign reset = ~reset_n_sync;

  // STREAM AND CONFIGURATION

  mod_ingest u_ingest (
    .clk(mod_clk),
    .reset(reset),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .word_accepted(word_accepted),
    .config_valid(config_valid),
    .port_word(port_word),
    .port_last(port_last),
    .buffer_write(buffer_write),
    .read_active(read_active),
    .read_next(read_next),
    .hold_valid(hold_valid),
    .hold_word(hold_word),
    .hold_frame(hold_frame)
  );

  mod_config #(
    .SKEW_TAPS(SKEW_TAPS)
  ) u_config (
    .clk(mod_clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_accepted(word_accepted),
    .config_valid(config_valid),
    .config_word(port_word),
    .config_last(port_last),
    .skew_coef(skew_coef),
    .gain_ii(gain_ii),
    .gain_iq(gain_iq),
    .gain_qi(gain_qi),
    .gain_qq(gain_qq),
    .offset_i(offset_i),
    .offset_q(offset_q),
    .delay_i(delay_i),
    .delay_q(delay_q),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_data(table_data),
    .swap_request(swap_request)
  );

  mod_bank_select u_bank (
    .clk(mod_clk),
    .reset(reset),
    .swap_request(swap_request),
    .read_select(read_select),
    .mux_select(mux_select)
  );

  // BUFFER AND SPLITTER

  mod_ebuf u_ebuf (
    .clk(mod_clk),
    .reset(reset),
    .hold_valid(hold_valid),
    .hold_word(hold_word),
    .hold_frame(hold_frame),
    .buffer_write(buffer_write),
    .read_active(read_active),
    .read_next(read_next),
    .word_load(word_load),
    .word_data(word_data),
    .word_frame(word_frame)
  );

  mod_split u_split (
    .clk(mod_clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_load(word_load),
    .word_data(word_data),
    .word_frame(word_frame),
    .window_i(window_i),
    .window_q(window_q),
    .sum_frame(sum_frame)
  );

  // SHAPING

  mod_shaper u_shape_i (
    .clk(mod_clk),
    .reset(reset),
    .scan_en(scan_en),
    .window(window_i),
    .read_select(read_select),
    .mux_select(mux_select),
    .table_write(table_write[1:0]),
    .table_entry(table_entry),
    .table_data(table_data),
    .window_sum(sum_i)
  );

  mod_shaper u_shape_q (
    .clk(mod_clk),
    .reset(reset),
    .scan_en(scan_en),
    .window(window_q),
    .read_select(read_select),
    .mux_select(mux_select),
    .table_write(table_write[3:2]),
    .table_entry(table_entry),
    .table_data(table_data),
    .window_sum(sum_q)
  );

  // ALIGNMENT, SKEW AND COMPENSATION

  mod_align u_align (
    .clk(mod_clk),
    .rst(reset),
    .i_sample(sum_i),
    .q_sample(sum_q),
    .frame(sum_frame),
    .delay_i(delay_i),
    .delay_q(delay_q),
    .i_out(align_i),
    .q_out(align_q),
    .frame_out(align_frame)
  );

  mod_skew_fir #(
    .SKEW_TAPS(SKEW_TAPS)
  ) u_skew (
    .clk(mod_clk),
    .rst(reset),
    .i_in(align_i),
    .q_in(align_q),
    .frame_in(align_frame),
    .coef(skew_coef),
    .i_out(skew_i),
    .q_out(skew_q),
    .frame_out(skew_frame)
  );

  mod_iqcomp u_iqcomp (
    .clk(mod_clk),
    .rst(reset),
    .i_in(skew_i),
    .q_in(skew_q),
    .frame_in(skew_frame),
    .gain_ii(gain_ii),
    .gain_iq(gain_iq),
    .gain_qi(gain_qi),
    .gain_qq(gain_qq),
    .offset_i(offset_i),
    .offset_q(offset_q),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_frame(dac_frame)
  );

  // MEMORY BUS

  mod_mbus_pipe u_mbus (
    .bus_clk(bus_clk),
    .mbus_in(mbus_in),
    .mbus_out(mbus_out)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
