`timescale 1ns/1ps

module regfile_port_check (
  input logic       clk,
  input logic       scan_en,
  input logic       read_select,
  input logic [1:0] table_write,
  input logic [3:0] read_clk,       // macro pins, index 2 * window + bank
  input logic [3:0] write_clk,
  input logic [3:0] read_enable,
  input logic [3:0] write_enable
);

  localparam int MESSAGE_LIMIT = 5;

  longint cycles = 0;
  longint scan_cycles = 0;
  longint read_pulses [4] = '{default: 0};
  longint write_pulses [4] = '{default: 0};
  longint reads [4] = '{default: 0};
  longint writes [4] = '{default: 0};
  longint both_enabled = 0;
  longint active_written = 0;
  longint stray_read = 0;
  longint stray_write = 0;
  longint missing_read = 0;
  longint missing_write = 0;
  int     messages = 0;
  bit     armed = 0;
  string  scope;

  logic [3:0] read_seen = '0;
  logic [3:0] write_seen = '0;
  logic       scan_on;
  logic [3:0] active;
  logic [3:0] read_open;
  logic [3:0] write_open;
  logic [3:0] read_on;
  logic [3:0] write_on;

  function automatic string macro_name(input int m);
    return $sformatf("w%0db%0d", m / 2, m % 2);
  endfunction

  initial scope = $sformatf("%m");

  task automatic violation(input int m, input string message);
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $display("FAIL regfile ports %s %s cycle %0d (%0.3f ns): %s", scope, macro_name(m), cycles, $realtime, message);
  endtask

  // PULSES AT THE MACRO PINS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    always @(posedge read_clk[m])
      read_seen[m] = 1'b1;

    always @(posedge write_clk[m])
      write_seen[m] = 1'b1;
  end

  // CYCLE CHECK
  // Expectations are taken at the falling edge, where the shaper's inputs are
  // settled and the clock gates' latches are open, and are judged against the
  // pulses of the next high phase.
  always @(negedge clk) begin
    if (armed) begin
      cycles++;
      scan_cycles += longint'(scan_on);
      for (int m = 0; m < 4; m++) begin
        read_pulses[m] += longint'(read_seen[m]);
        write_pulses[m] += longint'(write_seen[m]);
        if (read_on[m] && write_on[m]) begin
          both_enabled++;
          violation(m, "read and write port enabled in one cycle");
        end
        if (active[m] && write_on[m]) begin
          active_written++;
          violation(m, "write enabled while its bank was active");
        end
        if (read_seen[m] && !read_open[m]) begin
          stray_read++;
          violation(m, "read clock pulsed while its bank was the shadow");
        end
        if (!read_seen[m] && read_open[m]) begin
          missing_read++;
          violation(m, "read clock stood still while its bank was active");
        end
        if (write_seen[m] && !write_open[m]) begin
          stray_write++;
          violation(m, "write clock pulsed with no table write to its shadow bank");
        end
        if (!write_seen[m] && write_open[m]) begin
          missing_write++;
          violation(m, "write clock stood still on a table write to its shadow bank");
        end
        if (read_seen[m] && read_on[m])
          reads[m]++;
        if (write_seen[m] && write_on[m])
          writes[m]++;
      end
    end

    // The bank rules give the gates' intent from the shaper's own inputs.
    for (int m = 0; m < 4; m++) begin
      active[m] = read_select == m[0];
      read_open[m] = scan_en | active[m];
      write_open[m] = scan_en | (table_write[m / 2] & ~active[m]);
    end
    scan_on = scan_en;
    read_on = read_enable;
    write_on = write_enable;
    read_seen = '0;
    write_seen = '0;
    armed = 1'b1;
  end

  // SUMMARY
  final begin
    longint total_writes;
    longint total_violations;

    total_writes = 0;
    for (int m = 0; m < 4; m++) begin
      $display("regfile ports %s %s: %0d read pulses, %0d write pulses, %0d reads, %0d writes", scope, macro_name(m),
               read_pulses[m], write_pulses[m], reads[m], writes[m]);
      total_writes += writes[m];
    end
    total_violations = both_enabled + active_written + stray_read + stray_write + missing_read + missing_write;
    $display("regfile ports %s: %0d cycles (%0d with scan_en), %0d both ports enabled, %0d active written, %0d stray and %0d missing read pulses, %0d stray and %0d missing write pulses",
             scope, cycles, scan_cycles, both_enabled, active_written, stray_read, missing_read, stray_write, missing_write);
    if (cycles == 0)
      $display("FAIL regfile ports %s: no cycle checked", scope);
    else if (total_writes == 0)
      $display("FAIL regfile ports %s: no table write seen", scope);
    else if (total_violations != 0)
      $display("FAIL regfile ports %s: %0d violations", scope, total_violations);
    else
      $display("PASS regfile ports %s", scope);
  end

endmodule

bind mod_shaper regfile_port_check u_port_check (
  .clk(clk),
  .scan_en(scan_en),
  .read_select(read_select),
  .table_write(table_write),
  .read_clk({u_w1b1.u_macro.rclk, u_w1b0.u_macro.rclk, u_w0b1.u_macro.rclk, u_w0b0.u_macro.rclk}),
  .write_clk({u_w1b1.u_macro.wclk, u_w1b0.u_macro.wclk, u_w0b1.u_macro.wclk, u_w0b0.u_macro.wclk}),
  .read_enable({u_w1b1.u_macro.ren_in, u_w1b0.u_macro.ren_in, u_w0b1.u_macro.ren_in, u_w0b0.u_macro.ren_in}),
  .write_enable({u_w1b1.u_macro.wen_in, u_w1b0.u_macro.wen_in, u_w0b1.u_macro.wen_in, u_w0b0.u_macro.wen_in})
);
