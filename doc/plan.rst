Anatase-MOD plan
================

Anatase-MOD is the OQPSK downlink modulator of the payload SoC. It turns
2.25 Gbit/s of coded, framed bits into 4.5 GS/s per rail for the dual DAC. The
block is one flat level in ASAP7 with nine SRAM macros, clocked by ``mod_clk`` at
1.125 GHz. A 528-bit memory read bus on its own clock, ``bus_clk`` at 1.0 GHz,
passes through the outline in two pipeline stages.

What is seen at the ports and registers is specified in the interface note
(Anatase-MOD interface).

We keep the block flat. At this size a layout takes minutes, a partition would
add views and flat-timing work, and the functional ECO is simpler on one routed
database. There is therefore no timing across a hierarchy to check.

Data path
---------

The data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingest``
     - ``mod_ingest``
     - port registers, ready, data and configuration split, holding register
   * - ``u_config``
     - ``mod_config``
     - configuration decoder, register file, table write port
   * - ``u_bank``
     - ``mod_bank_select``
     - active and shadow bank of the eight table macros
   * - ``u_ebuf``
     - ``mod_ebuf``
     - 256x64 buffer macro, pointers, frame-flag column, read scheduler
   * - ``u_split``
     - ``mod_split``
     - word register, bit-pair splitter, 14-symbol windows of each rail
   * - ``u_shape_i``, ``u_shape_q``
     - ``mod_shaper``
     - four table macros of one rail, bank muxes, window sum
   * - ``u_align``
     - ``mod_align``
     - Q two-sample lag, integer delays of both rails
   * - ``u_skew``
     - ``mod_skew_fir``
     - fractional-delay FIR on Q, matched delay on I
   * - ``u_iqcomp``
     - ``mod_iqcomp``
     - gain-phase matrix, offset, rounding, saturation, DAC port registers
   * - ``u_mbus``
     - ``mod_mbus_pipe``
     - two ``bus_clk`` stages of 528 bits

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``mod_sram_128x64``, ``mod_sram_256x64``, ``mod_clock_gate``, ``mod_sync``).

The splitter sends one bit pair per clock, LSB first, even bits to I and odd
bits to Q. Each rail keeps 14 symbols, and each 7-symbol window addresses one
table macro that holds the partial sums of all four phases. The shaping pulse
is a root-raised cosine at four samples per symbol over 14 symbols. Both
rails read their tables for the same symbol in the same clock. The OQPSK
half-symbol lag of Q is applied afterwards as a two-sample carry.

Latency
-------

Twelve clocks separate the buffer read from the DAC port register, against a
limit of 13. The stage table is in the interface note, under Latency and
dac_frame. The first I sample of a frame leaves in lane r + ``delay_i`` of the
clock after edge 12, where r is the skew FIR's reference tap,
floor((``SKEW_TAPS`` - 1) / 2). Keeping r at 3 or below keeps it in that clock
at zero delay.

The 16x12 products of the skew FIR and of the gain-phase matrix do not fit one
888.8 ps cycle at SS. Both are written as partial products, carry-save trees
and final adders over three register stages each.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``mod_clk``
     - 888.8 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``bus_clk``
     - 1000 ps
     - 10 ns
     - 25 ps
     - 8 ps

The SDC period of ``mod_clk`` is 888.8 ps, rounded down from 1/1.125 GHz so that
the block runs at least at the target rate. The two clocks are asynchronous,
and no signal crosses between them in either mode. ``bus_clk`` serves only the
memory bus stages.

``mod_rst_n`` is asynchronous at the pin and passes a two-flop synchronizer.
Every ``mod_clk`` register is then cleared synchronously, because ASAP7 scan
flops have no asynchronous reset. The memory bus stages have no reset.

Clock gates (the kit's ICG cell with its test enable on ``scan_en``) serve the
configuration registers, the buffer word register and each table macro. A
table macro's clock runs while its bank is active or while a table write
targets it.

Clock trees
-----------

``mod_clk`` enters at the west edge and clocks about 4,800 flops, 28 clock
gates and the nine SRAMs. ``bus_clk`` enters at the south edge and clocks the
1,056 flops of the two bus bands. Both trees are built from the floorplan with
these choices:

* The SRAM clock pins are taken off the net before the tree is built and hung
  on the register tree after it. The tree builder would otherwise put the
  macros on a tree of their own, far earlier than the flops. The SRAMs end up
  about 60 to 90 ps ahead of the flops at SS (run s002), which leaves hold into
  and out of the macros positive at FF.
* Each table macro's clock gate stands at the macro's clock pin and is sized
  up to ICGx5, since ICGx1 gave about 300 ps of slew into the 25 fF pin. The
  buffer macro gets a clock buffer of its own.
* The port registers on each edge must sit within 5% of the period or 30 ps of
  the mean clock arrival. Budgets count from that mean.

Repair follows the tree with the SDC read again, setup at SS and hold at FF
with both corners loaded. Most hold buffers land on the ``mbus_in`` stage 1
inputs, where the 500 ps input budget with the 5% derate leaves each bit about
20 ps short at FF (run r002).

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, and every
input and output is registered at the port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input
     - Output
   * - Framer stream (``s_axis_*``)
     - west
     - ``mod_clk``
     - 400 ps
     - 400 ps
   * - DAC bus (``dac_*``)
     - east
     - ``mod_clk``
     - 
     - 356 ps
   * - Memory bus (``mbus_*``)
     - south in, north out
     - ``bus_clk``
     - 500 ps
     - 500 ps
   * - Test (``scan_*``)
     - west
     - chain's clock
     - 40% of the period
     - 40% of the period

The specification gives no budget for the test ports. We set 40% of the chain's
clock period in both modes, a BUFx4 driver on every input and 10 fF on every
output, as for the other ports.

Scan
----

Every flop is a scan flop. Synthesis maps only flops that have a scan twin,
and the floorplan stage swaps them. The chains are stitched by location after
a first global placement: chains 0 to 7 on ``mod_clk`` and chains 8 and 9 on
``bus_clk``. No chain ends on a synchronizer's first stage. ``scan_en`` also
enables every clock gate, so shift reaches the gated registers.

Floorplan
---------

The outline is a rectangle about twice as wide as tall, sized at 50%
utilization (cells and macros over core area) from the netlist after the scan
swap. It is fixed at RTL freeze.

::

                    north: mbus_out, stage 2 band
  +--------+---------------------------------------------+-------------+
  | ingest |  I row  [w0b0 | ch | w0b1]  [w1b0 | ch | w1b1] |  skew FIR   |
  | config |                                             |  gain-phase |
  | buffer |  window sums, bank select, carry, delays    |  matrix     |
  | split  |                                             |  DAC port   |
  |        |  Q row  [w0b0 | ch | w0b1]  [w1b0 | ch | w1b1] |  registers  |
  +--------+---------------------------------------------+-------------+
    west: s_axis_*, mod_clk, mod_rst_n, scan_*    south: mbus_in, bus_clk

* The buffer macro sits at the west with its pin edge toward the ingest logic,
  so only two bits per clock and the windows travel east.
* Each rail's four table macros form one row. The two macros of a window face
  each other across a channel, the west one mirrored, so the bank mux and its
  registers sit between the two pin edges.
* The rows are inset from the north and south edges by the bus register bands.
* The memory bus runs straight from south to north over the table rows, where
  the macros block only M1 to M4. Bit k of ``mbus_in`` and ``mbus_out`` sit at the
  same x.
* The channels keep room for hold buffers on the macro inputs, which need about
  50 ps of hold at every corner.
* ``u_bank`` is placed near the middle of the table rows, with whitespace
  around it for the ECO.

Power grid and layers
---------------------

Signals route on M2 to M7. The grid uses M1 and M2 rails, M5 and M6 straps, M7
straps that join M6 to M8, and M8 and M9 above for the block's supply pins.
Static IR drop is held to 2% per rail at SS, with 1.2 mW on each table macro and
0.6 mW on the buffer. SLVT cells stay at or below 28% of the placed cells, fill,
decap and taps aside.

Size
----

The specification estimates about 50,000 cells and leaves ``SKEW_TAPS`` between
4 and 8 to be set after a trial synthesis. Synthesis at SS with flops that have
scan twins, and with the kit's one-size full adder barred for speed, gave
(``runs/synth_cells.csv``):

.. list-table::
   :header-rows: 1

   * - ``SKEW_TAPS``
     - Cells
     - Cell area
     - With scan flops
   * - 4
     - 32,521
     - 4,657 um2
     - 5,010 um2
   * - 6
     - 37,658
     - 5,404 um2
     - 5,773 um2
   * - 8
     - 43,655
     - 6,255 um2
     - 6,650 um2

Eight taps come nearest the estimate, so ``SKEW_TAPS`` is 8 and r is 3. The
block stays about 12% below 50,000 with every tap in, so we correct the planned
size to about 44,000 cells plus the nine macros. The design is not padded to
reach the estimate.

The pipelines were then rebalanced for placed timing (runs p005 to p010, in the
run record Placement timing), which added 472 flops. At commit 77ca497
synthesis gives 44,218 cells and 6,828 um2 after the scan swap. With 3,592 um2
of macros, 50% utilization asks for a core of 20,839 um2.

RTL freeze
----------

The RTL is frozen at commit 7b45ba0, and the outline with it:

.. list-table::
   :header-rows: 1

   * - 
     - Width
     - Height
     - Area
   * - Core
     - 204.174 um
     - 102.060 um
     - 20,838 um2
   * - Die
     - 208.494 um
     - 106.380 um
     - 22,180 um2

The floorplan stage takes this core as given and stops if a netlist no longer
fills it to 50% within 2 points. A later RTL change needs a reason from a
report, a review finding or a failing test, recorded in ``runs/``.

ECO revision
------------

The ECO changes when a bank swap commits, and drops table writes and swap
requests while a swap is armed. Its RTL and
testbench changes are patches in ``eco/``, which make applies to a copy of the
frozen sources, so that make still rebuilds the base database exactly. The
patched RTL adds 14 registers and removes two:

* ``u_config.swap_armed`` arms a swap on the swap request and drops table
  writes and further requests until the commit.
* ``u_ingest.hold_commit`` and ``commit_tagged`` mark the first frame start
  that enters the holding register while armed.
* ``u_ebuf.commit_address``, ``commit_written`` and ``word_commit`` record the
  buffer address of that word and flag its read.
* ``u_bank.swap_commit`` toggles the read select as the word's first bit pair
  enters the windows. The mux select still follows one clock later.

The ECO stage works on the routed base database. A synthesis of the patched
RTL gives the new registers' and the changed registers' fan-in cones, which
are copied into the database down to nets that the routed design already
carries, and the cells left without a load are swept. New cells take the
place of fill cells next to the logic that they join, new registers take the
nearest free-running ``mod_clk`` leaf net and join the scan chain of their
nearest register, and only the nets that changed are rerouted. The bank
select's fence kept whitespace for the ECO, but the new logic sits in the
ingest, buffer and configuration area that feeds it, so the fence took none of
it. Macros, pins, the clock buffers and gates and the grid stay as they were,
and the ECO may add or resize at most 200 cells and move at most 500.
