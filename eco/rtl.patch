diff -ruN a/rtl/anatase_mod.sv b/rtl/anatase_mod.sv
--- a/rtl/anatase_mod.sv
+++ b/rtl/anatase_mod.sv
@@ -57,7 +57,10 @@
   logic [3:0]             table_write;
   logic [6:0]             table_entry;
   logic [63:0]            table_data;
-  logic                   swap_request;
+  logic                   swap_armed;
+  logic                   swap_commit;
+  logic                   hold_commit;
+  logic                   word_commit;
   logic                   read_select;
   logic                   mux_select;
 
@@ -99,7 +102,9 @@
     .read_next(read_next),
     .hold_valid(hold_valid),
     .hold_word(hold_word),
-    .hold_frame(hold_frame)
+    .hold_frame(hold_frame),
+    .swap_armed(swap_armed),
+    .hold_commit(hold_commit)
   );
 
   mod_config #(
@@ -124,13 +129,15 @@
     .table_write(table_write),
     .table_entry(table_entry),
     .table_data(table_data),
-    .swap_request(swap_request)
+    .swap_commit(swap_commit),
+    .swap_armed(swap_armed)
   );
 
   mod_bank_select u_bank (
     .clk(mod_clk),
     .reset(reset),
-    .swap_request(swap_request),
+    .word_commit(word_commit),
+    .swap_commit(swap_commit),
     .read_select(read_select),
     .mux_select(mux_select)
   );
@@ -143,12 +150,15 @@
     .hold_valid(hold_valid),
     .hold_word(hold_word),
     .hold_frame(hold_frame),
+    .hold_commit(hold_commit),
+    .swap_armed(swap_armed),
     .buffer_write(buffer_write),
     .read_active(read_active),
     .read_next(read_next),
     .word_load(word_load),
     .word_data(word_data),
-    .word_frame(word_frame)
+    .word_frame(word_frame),
+    .word_commit(word_commit)
   );
 
   mod_split u_split (
diff -ruN a/rtl/mod_bank_select.sv b/rtl/mod_bank_select.sv
--- a/rtl/mod_bank_select.sv
+++ b/rtl/mod_bank_select.sv
@@ -2,19 +2,23 @@
 module mod_bank_select (
   input  logic clk,
   input  logic reset,
-  input  logic swap_request,
+  input  logic word_commit,   // committing frame start on the buffer output
+  output logic swap_commit,
   output logic read_select,   // bank read at the table address stage
   output logic mux_select     // bank taken by the bank muxes
 );
 
-  // The mux select follows the read select one clock later, so that a swap
-  // never muxes a macro that was not read.
+  // The read select changes as the committing frame start's first bit pair
+  // enters the windows. The mux select follows it one clock later, so that a
+  // swap never muxes a macro that was not read.
   always_ff @(posedge clk) begin
     if (reset) begin
+      swap_commit <= 1'b0;
       read_select <= 1'b0;
       mux_select <= 1'b0;
     end else begin
-      read_select <= read_select ^ swap_request;
+      swap_commit <= word_commit;
+      read_select <= read_select ^ swap_commit;
       mux_select <= read_select;
     end
   end
diff -ruN a/rtl/mod_config.sv b/rtl/mod_config.sv
--- a/rtl/mod_config.sv
+++ b/rtl/mod_config.sv
@@ -24,7 +24,8 @@
   output logic [3:0]                table_write,   // one strobe per table, index {rail, window}
   output logic [6:0]                table_entry,
   output logic [63:0]               table_data,
-  output logic                      swap_request
+  input  logic                      swap_commit,
+  output logic                      swap_armed
 );
 
   localparam int REFERENCE_TAP = (SKEW_TAPS - 1) / 2;
@@ -50,7 +51,6 @@
   logic        command_clk;
   logic        register_command;
   logic        table_command;
-  logic        swap_command;
   logic [9:0]  command_field;      // word bits 49:40
   logic [31:0] command_value;      // word bits 31:0
 
@@ -95,15 +95,28 @@
 
   // COMMAND STAGE
 
+  // Table writes are dropped while a swap is armed, because the shadow bank
+  // they would reach becomes the active bank at the commit.
   always_ff @(posedge clk) begin
     if (reset) begin
       register_command <= 1'b0;
       table_command <= 1'b0;
-      swap_command <= 1'b0;
     end else begin
       register_command <= config_valid & (opcode == OPCODE_REGISTER);
-      table_command <= high_half_match;
-      swap_command <= config_valid & (opcode == OPCODE_SWAP);
+      table_command <= high_half_match & ~swap_armed;
+    end
+  end
+
+  // SWAP ARMING
+
+  // A swap request while armed is dropped, and the commit has priority.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      swap_armed <= 1'b0;
+    end else if (swap_commit) begin
+      swap_armed <= 1'b0;
+    end else if (config_valid & (opcode == OPCODE_SWAP)) begin
+      swap_armed <= 1'b1;
     end
   end
 
@@ -135,10 +148,8 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       table_write <= '0;
-      swap_request <= 1'b0;
     end else begin
       table_write <= table_select;
-      swap_request <= swap_command;
     end
   end
 
diff -ruN a/rtl/mod_ebuf.sv b/rtl/mod_ebuf.sv
--- a/rtl/mod_ebuf.sv
+++ b/rtl/mod_ebuf.sv
@@ -6,13 +6,16 @@
   input  logic        hold_valid,
   input  logic [63:0] hold_word,
   input  logic        hold_frame,
+  input  logic        hold_commit,
+  input  logic        swap_armed,
   output logic        buffer_write,
   output logic        read_active,
   output logic        read_next,
 
   output logic        word_load,
   output logic [63:0] word_data,
-  output logic        word_frame
+  output logic        word_frame,
+  output logic        word_commit   // committing frame start on the buffer output
 );
 
   logic [7:0]   write_address;
@@ -25,6 +28,8 @@
   logic         running;
   logic         slot_due;
   logic [255:0] frame_flags;
+  logic         commit_written;
+  logic [7:0]   commit_address;
 
   // MEMORY PORT
 
@@ -103,4 +108,28 @@
     end
   end
 
+  // COMMIT ADDRESS
+
+  // The read pointer reaches the recorded address only with the committing
+  // word, since the buffer cannot wrap past a word that was not read.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      commit_written <= 1'b0;
+      word_commit <= 1'b0;
+    end else begin
+      word_commit <= read_active & commit_written & (read_address == commit_address);
+      if (buffer_write & hold_commit) begin
+        commit_written <= 1'b1;
+      end else if (~swap_armed) begin
+        commit_written <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (buffer_write & hold_commit) begin
+      commit_address <= write_address;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mod_ingest.sv b/rtl/mod_ingest.sv
--- a/rtl/mod_ingest.sv
+++ b/rtl/mod_ingest.sv
@@ -19,7 +19,10 @@
   input  logic        read_next,      // buffer read in the next clock
   output logic        hold_valid,
   output logic [63:0] hold_word,
-  output logic        hold_frame
+  output logic        hold_frame,
+
+  input  logic        swap_armed,
+  output logic        hold_commit   // holding register last loaded with the committing frame start
 );
 
   logic       ready;
@@ -36,6 +39,7 @@
   logic       full_now;
   logic       full_but_one;
   logic       full_next;
+  logic       commit_tagged;   // committing frame start found since the swap was armed
 
   // PORT REGISTERS
 
@@ -85,6 +89,23 @@
     end
   end
 
+  // COMMITTING FRAME START
+
+  // Words reach the holding register in acceptance order, and a word accepted
+  // before the swap request is loaded before the swap is armed. The first
+  // frame start loaded while armed is therefore the committing one.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_commit <= 1'b0;
+      commit_tagged <= 1'b0;
+    end else begin
+      if (hold_load) begin
+        hold_commit <= swap_armed & ~commit_tagged & port_user[1];
+      end
+      commit_tagged <= swap_armed & (commit_tagged | (hold_load & port_user[1]));
+    end
+  end
+
   // READY
 
   assign port_new_data = port_accept & ~port_user[0];
