Anatase-MOD interface
=====================

Anatase-MOD is the OQPSK downlink modulator of the payload SoC. It takes framed
bits from the framer on a 64-bit AXI4-Stream, buffers them, splits them onto two
rails, shapes each rail with a table-driven root-raised-cosine filter at four
samples per symbol, trims cross-rail skew, precompensates I/Q imbalance and
drives four 12-bit samples per rail per clock to the DAC bus. A 528-bit memory
bus passes through the block on its own clock.

Edges are rising edges of ``mod_clk`` unless stated. "Accepted at edge a" means
that ``s_axis_tvalid`` and ``s_axis_tready`` are both high in the clock before
edge a.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``mod_clk``
     - in
     - 1
     - 
     - modulator clock, 1.125 GHz
   * - ``mod_rst_n``
     - in
     - 1
     - async
     - modulator reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - mod_clk
     - data or configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - mod_clk
     - word valid
   * - ``s_axis_tready``
     - out
     - 1
     - mod_clk
     - word can be accepted
   * - ``s_axis_tlast``
     - in
     - 1
     - mod_clk
     - last word of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 2
     - mod_clk
     - bit 0 configuration word, bit 1 frame start (data words)
   * - ``dac_i``
     - out
     - 48
     - mod_clk
     - four I samples, sample 0 (earliest) in bits 11:0
   * - ``dac_q``
     - out
     - 48
     - mod_clk
     - four Q samples, same order
   * - ``dac_frame``
     - out
     - 1
     - mod_clk
     - first I sample of a transfer frame leaves in this clock
   * - ``bus_clk``
     - in
     - 1
     - 
     - memory bus clock, 1.0 GHz, asynchronous to mod_clk
   * - ``mbus_in``
     - in
     - 528
     - bus_clk
     - memory read bus from the south
   * - ``mbus_out``
     - out
     - 528
     - bus_clk
     - memory read bus to the north
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in function mode
   * - ``scan_in``
     - in
     - 10
     - chain clock
     - scan chain inputs (chains 0 to 7 on mod_clk, 8 and 9 on bus_clk)
   * - ``scan_out``
     - out
     - 10
     - chain clock
     - scan chain outputs

Every input and output except ``mod_rst_n`` and ``scan_en`` is registered at the
port. ``s_axis_tready`` is a register output gated with the synchronized reset.
``scan_out`` is driven by the last flop of each chain once the chains are
stitched in the layout, and is low in the RTL.

Words on the stream
-------------------

A word with ``s_axis_tuser[0]`` low is a data word. Its 64 bits are sent LSB
first as 32 bit pairs, one pair per clock. Bit 2k goes to I and bit 2k+1 to Q.
``s_axis_tuser[1]`` high on a data word marks the start of a transfer frame, and
bit 0 of that word is the frame's first bit. ``s_axis_tlast`` is ignored on data
words.

A word with ``s_axis_tuser[0]`` high is a configuration word. It does not enter
the buffer. Each configuration word carries its own opcode and address, so a
packet that is cut by a reset or by a data word loses at most the table entry in
progress.

.. list-table::
   :header-rows: 1

   * - Bits 63:56
     - Word
     - Fields
   * - ``0x01``
     - register write
     - bits 47:40 register address, bits 15:0 value
   * - ``0x02``
     - table entry, low half
     - bit 49 rail (0 I, 1 Q), bit 48 window, bits 46:40 entry, bits 31:0 entry bits 31:0
   * - ``0x03``
     - table entry, high half
     - same table and entry fields, bits 31:0 entry bits 63:32
   * - ``0x04``
     - bank swap
     - none
   * - other
     - dropped
     -

Bits not named are ignored. A table entry is written on its high half, and only
if the word accepted just before it was the low half of the same table and
entry. A high half that does not follow its low half is dropped. A low half
with ``s_axis_tlast`` high is dropped, since its high half cannot follow in the
same packet. Any accepted word other than the matching high half, a data word
among them, discards a pending low half. A register write to an address that
the table below does not list is dropped.

Registers
---------

Register values are two's complement where the format is signed. Only the low
bits of the 16-bit value field that the width gives are used.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Width
     - Format
     - Reset
     - Function
   * - ``0x00`` + k
     - ``skew_coef[k]``
     - 12
     - signed, 10 fraction bits
     - 1024 at k = r, else 0
     - skew FIR tap k, k below ``SKEW_TAPS``
   * - ``0x10``
     - ``gain_ii``
     - 12
     - signed, 10 fraction bits
     - 1024
     - I to I
   * - ``0x11``
     - ``gain_iq``
     - 12
     - signed, 10 fraction bits
     - 0
     - Q to I
   * - ``0x12``
     - ``gain_qi``
     - 12
     - signed, 10 fraction bits
     - 0
     - I to Q
   * - ``0x13``
     - ``gain_qq``
     - 12
     - signed, 10 fraction bits
     - 1024
     - Q to Q
   * - ``0x14``
     - ``offset_i``
     - 12
     - signed, DAC LSB
     - 0
     - I offset
   * - ``0x15``
     - ``offset_q``
     - 12
     - signed, DAC LSB
     - 0
     - Q offset
   * - ``0x18``
     - ``delay_i``
     - 4
     - unsigned, samples
     - 0
     - I integer delay, 0 to 15 samples
   * - ``0x19``
     - ``delay_q``
     - 4
     - unsigned, samples
     - 0
     - Q integer delay, 0 to 15 samples

r is the skew FIR's reference tap, floor((``SKEW_TAPS`` - 1) / 2). With the
8 taps that the block is built with, r is 3. A register write to address k at
or above ``SKEW_TAPS`` in the coefficient range is dropped.

A register write accepted at edge a is in its register after edge a + 2. The
samples that leave the DAC port in the 16 clocks after edge a + 2 may be
computed with the old or the new value, stage by stage. All later samples use
the new value.

Tables
------

There are eight table memories of 128 entries of 64 bits: rail (I, Q) by window
(0, 1) by bank (0, 1). One bank is active and is read every clock. The other is
the shadow bank, which takes table writes. After reset bank 0 is active. Table
contents are not changed by reset and are undefined after power-up. Until a
loaded bank is active, ``dac_i`` and ``dac_q`` are undefined.

An entry holds four 16-bit two's-complement partial sums, phase 0 in bits
15:0 and phase 3 in bits 63:48.

A swap request toggles the active bank of all eight tables together. A swap
accepted at edge a, whether or not ``s_axis_tlast`` ends its packet, takes
effect for the table reads from edge a + 4 on. Every symbol whose windows are
read at or after that edge uses the new bank on both rails, and every earlier
symbol the old one. No sample mixes the banks. Two swaps toggle twice.

Table writes and swaps pass through one ordered pipeline. The high half of an
entry accepted at edge a is written at edge a + 3 into the bank that is the
shadow bank after every swap accepted before it. A table write never changes
the active bank's contents, so reads are never disturbed by a write.

Signal path
-----------

Each rail keeps its last 14 symbols s0 (newest) to s13. At the clock in which a
bit pair enters, the window addresses are:

* window 0: address bit j = s(j), for j = 0 to 6
* window 1: address bit j = s(7 + j), for j = 0 to 6

The four samples of a rail for that clock are, for phase p = 0 to 3,

    x[p] = sat16(T0[a0][p] + T1[a1][p])

where T0 and T1 are the active bank's tables of windows 0 and 1 of that rail,
and sat16 clips to -32768 .. 32767. Sample p of the clock belongs to sample
time 4c + p, c counting clocks.

Q is then delayed by two samples (the half-symbol lag of OQPSK). Both rails are
delayed by their integer delay, ``delay_i`` and ``delay_q`` samples. I is then
delayed by r more samples, and Q passes through the skew FIR,

    yq[n] = sat16((sum over k of skew_coef[k] * xq[n - k] + 512) >> 10)

where xq is the Q stream after the lag and integer delay, and >> is an
arithmetic shift. The gain-phase matrix and offset then give the DAC samples:

    dac_i[n] = sat12((gain_ii * yi[n] + gain_iq * yq[n] + offset_i * 16384 + 8192) >> 14)

    dac_q[n] = sat12((gain_qi * yi[n] + gain_qq * yq[n] + offset_q * 16384 + 8192) >> 14)

where yi is the I stream after its delays and sat12 clips to -2048 .. 2047.
With the reset values, dac_i is round(I / 16) of the window sum, and Q lands
exactly two samples after I at the pins.

Latency and dac_frame
---------------------

From the buffer read to the DAC port register the sample path takes 12 clocks
(the limit is 13). The edges, counted from the edge at which the buffer memory
samples the read address:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - buffer memory samples the read address
   * - 1
     - word register and its frame flag
   * - 2
     - first bit pair in the windows
   * - 3
     - table memories sample the window addresses
   * - 4
     - bank mux, partial sums registered
   * - 5
     - window sum, Q two-sample lag
   * - 6
     - integer delay select
   * - 7 to 9
     - skew FIR on Q, matched delay on I
   * - 10 to 11
     - gain-phase matrix and offset
   * - 12
     - rounding, saturation, DAC port register

The sample of phase p of the symbol that enters the windows at edge 2 leaves on
I at edge 12 + floor((p + r + ``delay_i``) / 4) in lane (p + r + ``delay_i``) mod 4.
On Q it leaves two samples later, with ``delay_q`` in place of ``delay_i``.

``dac_frame`` is high in the clock after the edge at which the I sample of phase
0 of a transfer frame's first symbol enters the DAC port register. That sample
sits in lane (r + ``delay_i``) mod 4. The flag travels with I through both of
its delays. A ``delay_i`` write skips or repeats I samples and the flag with
them, so a frame start whose flag is in the delay when the write takes effect
may be marked twice or not at all.

On an idle modulator whose buffer is empty and whose read scheduler has
stopped, a data word accepted at edge a is written into the buffer at edge a + 2
and read at edge a + 3. If the word starts a frame, ``dac_frame`` is therefore
high in the clock after edge a + 15 + floor((r + ``delay_i``) / 4). The bench
reports acceptance to ``dac_frame`` less these 3 edges as the latency, 12 clocks
at zero delay.

Buffer and flow control
-----------------------

The buffer holds 256 data words, 8,192 clocks of data. Its memory has one port.
A read takes the port once every 32 clocks and has priority, and an accepted
data word is written through a one-word holding register. Words leave in the
order in which they were accepted.

``s_axis_tready`` is high when a word can be accepted. It is low in the clock
before each edge at which the buffer memory samples a read address, restart
reads included, if the holding register is full in that clock. A read slot that
finds the buffer empty does not lower it. A burst at one word per clock is
accepted at 31 words in 32 clocks. ``s_axis_tready`` is also low when the
buffer, counting the words in the port and holding registers, is full.
Configuration words use the same handshake and are not held back otherwise. No
accepted word is lost.

Reads follow a 32-clock cadence. At each read slot the buffer is read if it
holds a word. If it is empty, the scheduler stops and the splitter sends idle
bit pairs, I = 0 and Q = 0, one per clock. A word written into the buffer while
the scheduler is stopped is read on the next edge, and the 32-clock cadence
restarts from that read. While the scheduler runs, the word read at a slot
reaches the windows just after the previous word's last bit pair, so the bits
leave without a gap. The throughput is two bits per clock, 2.25 Gbit/s at
1.125 GHz.

Reset
-----

``mod_rst_n`` is asynchronous at the pin and enters the block through a
two-flop synchronizer. The internal reset is asserted in the clocks after the
second edge at which the pin is sampled low, and ends after the second edge at
which it is sampled high. Every register of the ``mod_clk`` domain is cleared at
each edge at which the internal reset is asserted, so the outputs below take
their reset values from the first such edge on. In the first clock of the
internal reset only ``s_axis_tready`` changes. The minimum reset pulse is 4
periods of ``mod_clk``. A shorter pulse may be missed.

While the internal reset is asserted:

* ``s_axis_tready`` is low, so no word is accepted.
* The buffer is emptied, the scheduler stops and any pending table half is
  discarded. Words accepted before the reset that have not left are lost. A
  table entry whose high half was accepted at edge E - 2 or E - 1, E being the
  first reset edge, may or may not be written. One accepted earlier is written.
* The configuration registers take their reset values and bank 0 becomes
  active. Table contents are kept.
* The windows and every register of the sample path are cleared, as if every
  sample before the reset were 0. ``dac_frame`` is 0 and ``dac_i`` and ``dac_q``
  are 0.
* The active bank's table memories are still read in every clock. The
  partial sums read at the last edge of the reset (window addresses 0) are the
  first to reach the pins after it.

In the first clock after the internal reset ends ``s_axis_tready`` is high and a
word can be accepted. After reset the splitter sends idle pairs until the first
data word is read.

``bus_clk`` has no reset. ``mbus_out`` follows ``mbus_in`` two ``bus_clk`` edges
later, through a ``mod_clk`` reset too.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - buffer read and write in one clock
     - the read takes the port, and the write waits in the holding register
   * - buffer full and a word offered
     - ``s_axis_tready`` is low, and the word waits at the port
   * - buffer empty at a read slot
     - idle pairs until a word is written, then read on the next edge
   * - table write and table read
     - never on one memory, because writes go to the shadow bank
   * - swap and table write in the pipeline
     - in acceptance order
   * - two swaps
     - both take effect, and the second returns the first bank
   * - table entry cut by a data word, another configuration word, tlast or reset
     - the entry is dropped
   * - register write and samples in flight
     - up to 16 clocks of samples may use either value
   * - reset in a transfer
     - words not yet sent are lost (see Reset)

Test
----

``scan_en`` high shifts every chain. It also enables every clock gate. Chains 0
to 7 are clocked by ``mod_clk`` and chains 8 and 9 by ``bus_clk``. In function
mode ``scan_en`` is 0.

ECO revision
------------

The ECO revision changes only when a bank swap commits. Two words take part. The
swap request is the configuration word with opcode ``0x04``. The committing
frame start is the first data word with ``s_axis_tuser[1]`` high that is
accepted after the swap request. The swap request arms the swap whatever its
``s_axis_tlast``, and the swap commits on the committing frame start's first
symbol. In the ECO revision this section replaces the swap timing and the
ordered pipeline of table writes and swaps given under Tables, and the rows for
a swap with a table write and for two swaps under Where requests meet. Every
other rule of this note holds in both revisions.

Let a swap request be accepted at edge a while no swap is armed. The swap is
armed from edge a + 1. Let f be the edge at which the buffer memory samples the
committing frame start's read address (edge 0 of the latency table). The swap
commits at edge f + 2, when the frame's first bit pair enters the windows, so the
table reads from edge f + 3 on use the new bank. The frame's first symbol and
every later one use the new bank on both rails, every earlier symbol uses the
old bank, and Q switches two samples after I at the pins. Frame starts accepted
before the swap request, whether still in the buffer or not, do not commit it.
The committing frame start can never be accepted at edge a itself, since the
swap request takes that edge.

A word accepted at edge e meets an armed swap if a + 1 <= e <= f + 1. Such a
word is handled as follows.

.. list-table::
   :header-rows: 1

   * - Word accepted while armed
     - Outcome
   * - register write
     - takes effect as in the base revision
   * - table entry, high half
     - dropped, the entry is not written
   * - table entry, low half
     - kept as the pending low half, so a high half accepted from edge f + 2 on
       still completes it
   * - swap request
     - dropped
   * - data word
     - written into the buffer as in the base revision

A table high half accepted at edge f + 2 or later is written at its edge + 3
into the new shadow bank, which is the old active bank. The sender may load
tables again once ``dac_frame`` has marked the committing frame start's frame,
which is at least 10 clocks after edge f + 2. A swap request accepted from edge
f + 2 on arms the next swap.

No word is held back at the port for a swap. The committing frame start waits
behind every word accepted before it, so the swap commits within 8,192 + 16
clocks of the committing frame start's acceptance. The wait from the swap
request is that plus the time the framer takes to send its next frame start.

A reset disarms a swap. After it bank 0 is active, as in the base revision, so
bank 0 can be written only once a swap has committed after the reset. A swap
request accepted in the first clock after the reset arms a swap. The buffer
address recorded for the committing frame start is the one register that reset
does not clear. It is read only while its written flag is set, and reset clears
that flag.
