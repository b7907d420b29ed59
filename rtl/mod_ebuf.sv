// Elastic buffer memory with its pointers, frame flags and read scheduler.
module mod_ebuf (
  input  logic        clk,
  input  logic        reset,

  input  logic        hold_valid,
  input  logic [63:0] hold_word,
  input  logic        hold_frame,
  output logic        buffer_write,
  output logic        read_active,
  output logic        read_next,

  output logic        word_load,
  output logic [63:0] word_data,
  output logic        word_frame
);

  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [7:0]   memory_address;
  logic         memory_enable;
  logic [8:0]   buffer_count;   // words in the memory
  logic [8:0]   count_next;
  logic [4:0]   slot_count;   // clocks since the last read
  logic         running;
  logic         slot_due;
  logic [255:0] frame_flags;

  // MEMORY PORT

  assign buffer_write = hold_valid & ~read_active;
  assign memory_enable = read_active | hold_valid;
  assign memory_address = read_active ? read_address : write_address;

  mod_sram_256x64 u_sram (
    .clk(clk),
    .chip_enable(memory_enable),
    .write_enable(buffer_write),
    .address(memory_address),
    .write_data(hold_word),
    .read_data(word_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      buffer_count <= '0;
    end else begin
      buffer_count <= count_next;
      if (buffer_write) begin
        write_address <= write_address + 8'd1;
      end
      if (read_active) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  assign count_next = buffer_count + 9'(buffer_write) - 9'(read_active);

  // READ SCHEDULER

  // A read slot comes every 32 clocks while running. An empty buffer at a slot
  // stops the scheduler, and the next write restarts it with a read in the
  // following clock. No read is under way in the clock before a slot, so the
  // buffer holds a word at the slot if it holds one now or is written now.
  assign slot_due = running & (slot_count == 5'd31);
  assign read_next = (slot_due & ((buffer_count != 9'd0) | buffer_write)) | (~running & buffer_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      running <= 1'b0;
      slot_count <= '0;
      word_load <= 1'b0;
    end else begin
      read_active <= read_next;
      word_load <= read_active;
      if (read_next) begin
        running <= 1'b1;
        slot_count <= '0;
      end else if (running) begin
        running <= ~slot_due;
        slot_count <= slot_count + 5'd1;
      end
    end
  end

  read_apart : assert property (@(posedge clk) disable iff (reset) slot_due |-> !read_active);

  // FRAME FLAGS

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_flags <= '0;
      word_frame <= 1'b0;
    end else begin
      word_frame <= frame_flags[read_address];
      if (buffer_write) begin
        frame_flags[write_address] <= hold_frame;
      end
    end
  end

endmodule
