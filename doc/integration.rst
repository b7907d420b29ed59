Integration notes
=================

Anatase-MOD is one flat hard block in ASAP7 with nine SRAM macros: a 256x64
elastic buffer and eight 128x64 shaping tables. It takes the framer's 64-bit
stream on the west edge and drives the dual DAC on the east edge at four
samples per rail per clock. The 528-bit memory read bus crosses it from south
to north on its own clock. The outline is a rectangle about twice as wide as
tall, near 200 x 100 um. That size is an estimate. It is fixed at RTL freeze
from the scan-mapped netlist at 50% utilization.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift
     - Drives
   * - ``mod_clk``
     - 1.125 GHz (888.8 ps in the SDC)
     - 100 MHz
     - all modulator logic, scan chains 0 to 7
   * - ``bus_clk``
     - 1.0 GHz
     - 100 MHz
     - the two memory bus stages, scan chains 8 and 9

The two clocks are asynchronous, and no signal crosses between them in
function mode. The top level should declare them as asynchronous groups. The
SDC of each mode (``func`` and ``shift``) is handed over with the block.

Reset
-----

``mod_rst_n`` is active low and asynchronous at the pin. It enters the block
through a two-flop synchronizer, and the logic behind it is reset
synchronously. The pulse must last at least 4 ``mod_clk`` periods, and a
shorter one may be missed. While the internal reset is asserted:

* ``s_axis_tready`` is low, so no word is accepted.
* The buffer is emptied and words not yet sent are lost.
* The configuration registers take their reset values and bank 0 becomes
  active. A table entry half-way through loading is discarded.
* The sample path is cleared, and ``dac_i``, ``dac_q`` and ``dac_frame`` are 0.

Table contents survive a reset but are undefined after power-up. The tables
must be loaded through the stream before the first data word.
``bus_clk`` has no reset. ``mbus_out`` keeps following ``mbus_in`` during a
``mod_clk`` reset.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's port registers. Every
input and output is registered at the port, except ``mod_rst_n`` and
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Maximum delay
     - Minimum delay
   * - Framer stream
     - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser[1:0]`` in, ``s_axis_tready`` out
     - ``mod_clk``
     - 400 ps in, 400 ps out
     - 0 ps in, 0 ps out
   * - DAC bus
     - east
     - ``dac_i[47:0]``, ``dac_q[47:0]``, ``dac_frame`` out
     - ``mod_clk``
     - 356 ps out
     - 0 ps out
   * - Memory bus
     - south in, north out
     - ``mbus_in[527:0]``, ``mbus_out[527:0]``
     - ``bus_clk``
     - 500 ps in, 500 ps out
     - 0 ps in, 0 ps out
   * - Test
     - west
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - the chain's clock
     - 40% of the period in and out, in both modes
     - 0 ps in and out, in both modes
   * - Clocks and reset
     - west, south
     - ``mod_clk``, ``mod_rst_n`` (west), ``bus_clk`` (south)
     - 
     - 
     - 

The block is timed with a ``BUFx4_ASAP7_75t_R`` driver on every input and a
10 fF load on every output.

Hold is checked with these minimum delays. An input may change as soon as
the mean clock arrival at the port registers, and an output holds its value
only until that arrival. The block pads its own inputs for this. The routed
netlist of run s002 has 996 hold buffers between the ``mbus_in`` pins and
their stage 1 registers (one to three per bit), because the input buffer
alone does not cover the register's hold time, the 8 ps hold uncertainty and
the spread of the derated clock latency. A top level that changes an input
earlier, or that needs an output to hold longer, is not covered by the
block's timing.

Bit k of ``mbus_in`` and bit k of ``mbus_out`` sit at the same x position, and
the top level can run the bus straight through. ``mbus_out`` follows
``mbus_in`` after exactly two ``bus_clk`` edges. The top level counts these
two stages in the mass memory's read path.

The frame latency is fixed because the framer time-tags frames. The interface
specification gives the figures in its section on latency and ``dac_frame``.

Test
----

There are 10 scan chains. Chains 0 to 7 are clocked by ``mod_clk`` and chains
8 and 9 by ``bus_clk``, both at 10 ns in shift mode. ``scan_en`` high shifts
every chain and also enables every clock gate, and it must be 0 in function
mode. The chains are stitched by location after global placement, and their order
and lengths are known only from the routed netlist.

Power
-----

The supply pins are on M8 and M9. Inside the block the grid uses M1 and M2
rails and M5 and M6 straps. Static IR drop is held within 2% per rail at SS
with 1.2 mW on each table macro and 0.6 mW on the buffer, 10.2 mW of macro
power in all. These macro figures are assumed, not measured. The 2% is the
block's own share, and the drop of the top-level grid adds to it.

Layers and cells
----------------

* Signals are routed on M1 to M7. M8 and M9 carry only the supply pins.
* SLVT cells are at most 28% of the placed cells, not counting fill, decap
  and tap cells.
* The SRAM views are typical-only and are timed with a 10% derate. Every
  timing figure on a path through a macro is therefore an estimate.

Shaping tables
--------------

The root-raised-cosine tables for roll-offs 0.35 and 0.25 are generated by
``model/rrc_tables.py``. Both come from a unit-energy pulse with one common
scale of 26,237, so a bank swap between them keeps the output power. The
largest window sum is 22,936 (70% of full scale) at 0.25 and 20,455 (62%) at
0.35. At unity gain this leaves about 30% of the DAC range for the gain-phase
correction and the offset.

The idle bits that the block sends when it has no data are zeros, which the
tables turn into a steady carrier near -820 DAC LSB on both rails, not silence.

Handed-over views
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout with the macros merged
   * - LEF
     - abstract with pins and blockages
   * - Liberty
     - timing model at the sign-off corners
   * - Netlist
     - routed Verilog netlist with the scan chains
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

``make handoff`` writes these views into ``build/handoff`` from the routed
layout. Each Liberty view is written in a session with its corner alone, from
the function-mode SDC without the port driver. The writer leaves out
exceptions given with ``-through`` or ``-to``, and the function-mode SDC has
none in force. The ECO revision's views follow
once that revision is routed. Margins that pass through the SRAMs rest on
their typical-only views, so they are estimates.
