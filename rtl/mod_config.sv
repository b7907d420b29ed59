// Configuration word decoder, register file and table write port.
module mod_config #(
  parameter int SKEW_TAPS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      word_accepted,
  input  logic                      config_valid,
  input  logic [63:0]               config_word,
  input  logic                      config_last,

  output logic [SKEW_TAPS*12-1:0]   skew_coef,
  output logic [11:0]               gain_ii,
  output logic [11:0]               gain_iq,
  output logic [11:0]               gain_qi,
  output logic [11:0]               gain_qq,
  output logic [11:0]               offset_i,
  output logic [11:0]               offset_q,
  output logic [3:0]                delay_i,
  output logic [3:0]                delay_q,

  output logic [3:0]                table_write,   // one strobe per table, index {rail, window}
  output logic [6:0]                table_entry,
  output logic [63:0]               table_data,
  output logic                      swap_request
);

  localparam int REFERENCE_TAP = (SKEW_TAPS - 1) / 2;

  localparam logic [7:0] OPCODE_REGISTER = 8'h01;
  localparam logic [7:0] OPCODE_LOW_HALF = 8'h02;
  localparam logic [7:0] OPCODE_HIGH_HALF = 8'h03;
  localparam logic [7:0] OPCODE_SWAP = 8'h04;

  localparam logic [7:0] MATRIX_BASE = 8'h10;
  localparam logic [7:0] DELAY_BASE = 8'h18;

  logic [7:0]  opcode;
  logic [8:0]  word_table_entry;   // rail, window and entry
  logic        low_half;
  logic        high_half_match;

  logic        pending_valid;
  logic        pending_clk;
  logic [8:0]  pending_table_entry;
  logic [31:0] pending_low;

  logic        command_clk;
  logic        register_command;
  logic        table_command;
  logic        swap_command;
  logic [9:0]  command_field;      // word bits 49:40
  logic [31:0] command_value;      // word bits 31:0

  logic        port_clk;
  logic [3:0]  table_select;

  logic [11:0] matrix [6];
  logic [3:0]  delay [2];

  // DECODE

  assign opcode = config_word[63:56];
  assign word_table_entry = {config_word[49:48], config_word[46:40]};
  assign low_half = config_valid & (opcode == OPCODE_LOW_HALF) & ~config_last;
  assign high_half_match = config_valid & (opcode == OPCODE_HIGH_HALF) & pending_valid & (word_table_entry == pending_table_entry);

  // Every accepted word, data words too, ends a pending low half.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (word_accepted) begin
      pending_valid <= low_half;
    end
  end

  mod_clock_gate u_pending_gate (
    .clk(clk),
    .enable(low_half | reset),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_table_entry <= '0;
      pending_low <= '0;
    end else begin
      pending_table_entry <= word_table_entry;
      pending_low <= config_word[31:0];
    end
  end

  // COMMAND STAGE

  always_ff @(posedge clk) begin
    if (reset) begin
      register_command <= 1'b0;
      table_command <= 1'b0;
      swap_command <= 1'b0;
    end else begin
      register_command <= config_valid & (opcode == OPCODE_REGISTER);
      table_command <= high_half_match;
      swap_command <= config_valid & (opcode == OPCODE_SWAP);
    end
  end

  mod_clock_gate u_command_gate (
    .clk(clk),
    .enable(config_valid | reset),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      command_field <= '0;
      command_value <= '0;
    end else begin
      command_field <= config_word[49:40];
      command_value <= config_word[31:0];
    end
  end

  // TABLE PORT

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      table_select[k] = table_command & (command_field[9:8] == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write <= '0;
      swap_request <= 1'b0;
    end else begin
      table_write <= table_select;
      swap_request <= swap_command;
    end
  end

  mod_clock_gate u_port_gate (
    .clk(clk),
    .enable(table_command | reset),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  // The low half is taken from the pending register one clock after the high
  // half. It still holds that entry, because a new low half accepted next
  // would only load it at the following edge.
  always_ff @(posedge port_clk) begin
    if (reset) begin
      table_entry <= '0;
      table_data <= '0;
    end else begin
      table_entry <= command_field[6:0];
      table_data <= {command_value, pending_low};
    end
  end

  // SKEW COEFFICIENTS

  for (genvar tap = 0; tap < SKEW_TAPS; tap++) begin : g_coef
    logic        coef_clk;
    logic [11:0] coefficient;

    mod_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (register_command & (command_field[7:0] == 8'(tap)))),
      .scan_en(scan_en),
      .gated_clk(coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (reset) begin
        coefficient <= (tap == REFERENCE_TAP) ? 12'd1024 : 12'd0;
      end else begin
        coefficient <= command_value[11:0];
      end
    end

    assign skew_coef[12 * tap +: 12] = coefficient;
  end

  // GAIN-PHASE MATRIX AND OFFSETS

  // Order of the addresses from 0x10: gain_ii, gain_iq, gain_qi, gain_qq, offset_i, offset_q
  for (genvar k = 0; k < 6; k++) begin : g_matrix
    logic        matrix_clk;
    logic [11:0] value;

    mod_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (register_command & (command_field[7:0] == MATRIX_BASE + 8'(k)))),
      .scan_en(scan_en),
      .gated_clk(matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
      if (reset) begin
        value <= (k == 0 || k == 3) ? 12'd1024 : 12'd0;
      end else begin
        value <= command_value[11:0];
      end
    end

    assign matrix[k] = value;
  end

  assign gain_ii = matrix[0];
  assign gain_iq = matrix[1];
  assign gain_qi = matrix[2];
  assign gain_qq = matrix[3];
  assign offset_i = matrix[4];
  assign offset_q = matrix[5];

  // INTEGER DELAYS

  for (genvar k = 0; k < 2; k++) begin : g_delay
    logic       delay_clk;
    logic [3:0] value;

    mod_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (register_command & (command_field[7:0] == DELAY_BASE + 8'(k)))),
      .scan_en(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= command_value[3:0];
      end
    end

    assign delay[k] = value;
  end

  assign delay_i = delay[0];
  assign delay_q = delay[1];

endmodule
