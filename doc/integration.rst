Integration notes
=================

Anatase-MOD is one flat hard block in ASAP7 with nine SRAM macros: a 256x64
elastic buffer and eight 128x64 shaping tables. It takes the framer's 64-bit
stream on the west edge and drives the dual DAC on the east edge at four
samples per rail per clock. The 528-bit memory read bus crosses it from south
to north on its own clock. The outline is a rectangle about twice as wide as
tall, a die of 208.494 x 106.380 um around a core of 204.174 x 102.060 um. It
was fixed at RTL freeze from the scan-mapped netlist at 50% utilization.

The block is delivered in two revisions. The base revision commits a bank
swap a few clocks after its swap request. The ECO revision holds a swap
until the next transfer frame starts, so that both rails change on one
symbol. Each revision is a hard macro of its own, and the top level
instantiates one of them. A compact derivative of the base revision, laid
out again at 65% utilization in a die of 17,210.5 um2, can take the base's
place where the outline must be smaller. A speed grade of the base
revision runs ``mod_clk`` at 1.25 GHz in the base's die, pins and macro
places (section Speed grade).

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

Table contents survive a reset but are undefined after power-up. ``dac_i`` and
``dac_q`` are undefined until a loaded bank is active, so the RF chain should
stay muted until then. In the base revision the host loads bank 1, swaps and
loads bank 0 before the first data word. In the ECO revision bank 0 can't be
written before a swap commits, so the host loads bank 1, requests a swap, sends
a frame start as the first data word, and loads bank 0 once ``dac_frame`` has
marked that frame.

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
netlist of the base (run b004, with the spare cells) has 1,027 hold buffers
between the ``mbus_in`` pins and their stage 1 registers (one or two per
bit; the ECO and metal revisions keep them), because the input buffer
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

Revisions
---------

Both revisions have the same cell name, ports, pin positions, outline and
timing budgets, and each is its own routed database and GDS. The ECO
revision was made by a script on the routed base database, which added 68
cells and removed 14 and left the ports, pins, outline, clock buffers and
M8 and M9 supply layers as they were (run e001). The abstract LEF of the two
revisions is the same file. The top level chooses a revision by the views
that it reads for the one ``anatase_mod`` instance, and it needs no other
change. The Liberty views differ between the revisions in their figures only,
so the top level must be timed with the views of the revision that it
instantiates.

The revisions differ only in when a bank swap commits. The interface
specification (Anatase-MOD interface) gives the full rules in its section ECO
revision.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - ECO
   * - Swap request (opcode ``0x04``)
     - toggles the bank whether or not ``s_axis_tlast`` ends its packet, and
       table reads use the new bank 4 clocks after it is accepted
     - arms a swap, which commits on the first symbol of the next data word
       with ``s_axis_tuser[1]`` high
   * - Bank at the pins
     - both rails change on the same symbol, Q two samples after I
     - the same, on the first symbol of the committing frame
   * - ``dac_frame``
     - unchanged timing
     - unchanged timing, and it also marks the first frame on the new bank
   * - Table entries while a swap is pending
     - written into the shadow bank in acceptance order with swaps
     - high halves and further swap requests are dropped until the committing
       frame start reaches the windows
   * - Loading tables again
     - at any time
     - once ``dac_frame`` has marked the committing frame, at least 10 clocks
       after the swap commits
   * - Longest wait for a swap
     - 4 clocks
     - until the framer sends its next frame start, then up to 8,192 + 16
       clocks from that word's acceptance
   * - After a reset
     - bank 0 active
     - bank 0 active, and an armed swap is dropped

Register writes, data words, the latency and the flow control are the same in
both revisions. In the ECO revision a swap commits only on a data word with
``s_axis_tuser[1]`` high, so a framer that never flags a frame start never
swaps the banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run b004)
     - ECO (run e006)
     - Metal (run m005)
   * - Setup slack, function mode, SS
     - +33.6 ps
     - +27.4 ps
     - +31.5 ps
   * - Hold slack, both modes, FF
     - +5.4 ps
     - +5.4 ps
     - +5.4 ps
   * - Sign-off
     - passed, and in release run s011
     - passed, and in release run s011
     - passed, and in release run s011

Spare cells and the metal revision
----------------------------------

From release 1.4 the base carries 285 spare cells and 32 tie cells (39.2 um2),
so that its base layers can go to the fab before a functional change is
decided. A change then costs metal and via masks only. The spares are RVT
cells of the kit: 42 scan registers (SDFHx1) and INVx1, NAND2x1, NOR2x1,
AOI22x1, OAI22x1, XNOR2x1, BUFx2 and HB1xp67 cells. Instances are named
``spare_GROUP_N``, with a tie-low cell ``spare_GROUP_tielo`` driving
``spare_GROUP_lo`` and a tie-high cell ``spare_GROUP_tiehi`` driving
``spare_GROUP_hi`` in each group.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um, lower left to upper right)
     - Registers, gates
   * - ingest
     - 2.3, 75.9 to 9.8, 79.9, by the stream port registers
     - 4, 47
   * - buffer
     - 15.6, 76.7 to 25.4, 83.2, by the buffer control
     - 16, 86
   * - config
     - 33.6, 64.5 to 41.7, 68.3, by the table-write registers
     - 8, 40
   * - bank
     - 64.2, 56.4 to 71.1, 59.1, beside the bank select's fence
     - 2, 22
   * - grid0 to grid11
     - every 40 x 25 um over the standard-cell area, off the macros and
       the bus bands
     - 1 and 4 at each point

Every spare input is on its group's tie-low net and every spare output is
open. The spare registers are sinks of the ``mod_clk`` tree, each on the leaf
of the register before it in its scan chain, and they shift with the chains.
Their D inputs are tied low, so in function mode they hold 0. The spares and
tie cells are fixed in place, and the logic spares and tie nets are marked
do-not-touch in the database, so repair in a later flow leaves them alone.

A later change uses them as the metal revision does. The change is
synthesized onto the spare masters alone, each of its cells takes the free
spare of its master nearest to where its nets lie, and only the nets whose
pins change are routed again, on M2 to M7. Unused inputs stay on the tie
nets, and cells that lose their load keep their places with their inputs
moved to a tie-low net. Hold is repaired with spare delay cells and buffers.
``make spare-check`` lists the spares that a layout uses, by master.

The metal revision (``signoff/anatase_mod_metal.toml``) is the ECO revision's
function built so on the base's routed database. It has the same cell name,
ports, pins, outline, clock tree, cells and fill as the base, so the top level
can take the base's abstract LEF and swap only the GDS's metal and via
layers, the routed netlist, the SPEF and the Liberty views of the revision
that it instantiates.

Compact derivative
------------------

The compact derivative is the base revision in a smaller outline. It has the
same netlist, constraints, ports, budgets and function, laid out again at
65% utilization (run c002). It has its own routed database, GDS, LEF and
Liberty views, and the top level instantiates it in place of the base.

.. list-table::
   :header-rows: 1

   * - 
     - Base and ECO
     - Compact
   * - Die
     - 208.494 x 106.380 um, 22,179.6 um2
     - 183.168 x 93.960 um, 17,210.5 um2
   * - ``mbus_in``, ``bus_clk`` (south, M5)
     - x = 26.652 to 114.300 um
     - the same x positions
   * - ``mbus_out`` (north, M5)
     - same x as ``mbus_in``, y = 106.130 um
     - same x as ``mbus_in``, y = 93.710 um
   * - ``s_axis_*``, ``mod_clk``, ``mod_rst_n``, ``scan_en`` (west, M4)
     - y = 35.772 to 69.852 um
     - y = 29.532 to 63.612 um
   * - ``scan_in``, ``scan_out`` (west, M4)
     - y = 4.572 to 102.012 um
     - y = 4.572 to 89.532 um
   * - ``dac_*`` (east, M4)
     - x = 208.244 um, 1.056 um pitch
     - x = 182.918 um, 0.912 um pitch
   * - M8 supply straps
     - 21.6 um pitch
     - five pairs at a 20.7 um pitch
   * - Setup at SS, hold at FF
     - +28.6 ps, +5.8 ps (base)
     - +40.6 ps, +7.4 ps

The memory bus keeps its x positions, so a top level that runs the bus
straight through the block needs no change there beyond the shorter
crossing. Every other pin moves with the outline, and the abstract LEF of
the compact derivative gives the exact positions. The port budgets and the
clocks are those of the base, and the Liberty views of the compact
derivative must be used to time it.

Speed grade
-----------

The speed grade runs ``mod_clk`` at 800 ps (1.25 GHz). It is the base
revision's RTL and function, synthesized and laid out again, and it drops
into the base's place: the die (208.494 x 106.380 um), every pin with its
layer and coordinates, and the macros' places and orientations are the
base's, as are the supply pins on M8 and M9. Its LEF abstract differs from
the base's only in the blockages over the cells.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Speed grade
   * - ``mod_clk`` in function mode
     - 888.8 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - Framer stream
     - 2,250 Mbit/s, two bits per clock
     - 2,500 Mbit/s, two bits per clock
   * - DAC bus, per rail
     - 4.5 GS/s, four samples per clock
     - 5 GS/s, four samples per clock
   * - Latency, buffer read to first I sample
     - 12 clocks (10.7 ns)
     - 12 clocks (9.6 ns)
   * - Port budgets, ``bus_clk``, shift mode
     - as in Ports and budgets
     - the same, in ns
   * - Power at SS on the workload at its own clock
     - 51.2 mW (26.5 mW in the macros), 22.74 pJ per bit
     - 56.5 mW (29.4 mW in the macros), 22.61 pJ per bit
   * - Static IR drop at SS, VDD and VSS
     - 1.84% and 1.81%
     - 1.31% and 1.40%

The macro power in the speed grade's figures is the specification's scaled
by the clock: 1.34 mW for each table macro and 0.67 mW for the buffer. The
drop leaves the top level 0.69% on VDD and 0.60% on VSS (4.3 mV and 3.8 mV
at 0.63 V) of the 2% from the bumps to the block's pins (run w010). Inside
the block the M7 straps sit at a 10.8 um pitch instead of 21.6 um, so a top
level that routes over the block sees twice as many M7 supply straps. The M8 and M9 straps and pins are the base's.

The function-mode SDC takes the period from the environment variable
``MOD_PERIOD`` (800 for this grade), and the hand-off folder's stand-alone
SDCs hold it written out. The speed grade must be timed with its own
Liberty views, whose port timing moves with the faster logic and the new
tree. The worst figures over each interface's pins, at the sharpest input
slew and the smallest load in the views:

.. list-table::
   :header-rows: 1

   * - From the Liberty views, against ``mod_clk`` or ``bus_clk`` at the pin
     - Base SS
     - Speed grade SS
     - Base FF
     - Speed grade FF
   * - Framer inputs, setup
     - 91.7 ps
     - -3.7 ps
     - 19.9 ps
     - -18.7 ps
   * - Framer inputs, hold
     - 159.5 ps
     - 165.7 ps
     - 106.4 ps
     - 104.8 ps
   * - ``s_axis_tready``, clock to output
     - 502.2 ps
     - 468.3 ps
     - 270.9 ps
     - 249.3 ps
   * - DAC bus, clock to output
     - 419.0 ps
     - 377.5 ps
     - 224.4 ps
     - 210.2 ps
   * - ``mbus_in``, setup and hold
     - 12.9 ps, 94.3 ps
     - -3.3 ps, 90.6 ps
     - -9.2 ps, 63.5 ps
     - -17.5 ps, 64.6 ps
   * - ``mbus_out``, clock to output
     - 295.8 ps
     - 299.0 ps
     - 153.3 ps
     - 155.9 ps

The speed grade's views are those of the recovered layout (run w010). Release
1.2's were up to 74.5 ps faster (``s_axis_tready`` at SS), since the power
recovery slowed paths that had slack to spare; the sign-off port budgets
still hold at least 104.6 ps of setup on every output. The views count from the clock at the pin, while
the budgets count from the mean clock arrival at the port registers, which in
run w010 comes 240.3 ps later at SS and 140.7 ps later at FF. Counted from that
arrival, the framer inputs meet hold with the budget's minimum delay of 0 ps, as the sign-off
port budgets show.

Register-file derivative
------------------------

The register-file derivative is for an SoC whose memory set has the kit's
two-port register file at 128x64 (``fakeregfile_128x64``) in place of the
single-port SRAM. It is the base's function, clocks, port budgets and
testbench on eight register files, and it takes the base's place on the
chip: the die, every pin with its order, layer and coordinates, the supply
pins on M8 and M9 and the buffer macro are the base's, and its abstract LEF
has the base's outline and pins. Only the table rows inside change (run
g011, ``runs/020_register_file.rst``).

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Register-file derivative
   * - Table macros
     - ``fakeram7_128x64``, 16.72 x 21.6 um, one port
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, read and write ports
   * - Table clock gates
     - one per macro
     - one on each clock pin (``rclk``, ``wclk``), test enable on ``scan_en``
   * - Write mask
     - none
     - every bit tied high by a tie cell of each macro's own
   * - Stated macro power for sign-off
     - 1.2 mW a table, 0.6 mW the buffer
     - the same, added to the register files' own Liberty power
   * - Power at SS on the workload (sign-off)
     - 51.32 mW (b004)
     - 50.99 mW (g011)
   * - Static IR drop at SS, worst point (estimate)
     - 1.84% VDD, 1.81% VSS, at ``u_shape_i.u_w0b1``
     - 1.49% VDD, 1.39% VSS, at ``u_shape_i.u_w0b1``
   * - Setup at SS, hold at FF (sign-off)
     - +33.6 ps, +5.4 ps
     - +37.5 ps, +5.9 ps
   * - Spare cells
     - 285 spares, 32 ties
     - 248 spares, 28 ties, the groups sized on the derivative's own layout

The top level needs no change to take the derivative: the outline, pins,
budgets and the supply pins are the base's. It must use the derivative's own
Liberty views, SPEF, netlist and GDS, and its SoC's register-file views. The
register files' timing views are typical only, like the SRAMs', and the SDC
derates them by 10% (``constraints/regfile.sdc``, read after the mode's SDC).
Power and IR figures rest on the stated macro powers and are estimates.

Test
----

There are 10 scan chains. Chains 0 to 7 are clocked by ``mod_clk`` and chains
8 and 9 by ``bus_clk``, both at 10 ns in shift mode. ``scan_en`` high shifts
every chain and also enables every clock gate, and it must be 0 in function
mode. The chains are stitched by location after global placement, and their order
and lengths are known only from the routed netlist of each revision.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Base and metal (runs b004, m005)
     - ECO (run e006)
   * - 0
     - ``mod_clk``
     - 607
     - 607
   * - 1
     - ``mod_clk``
     - 607
     - 607
   * - 2
     - ``mod_clk``
     - 608
     - 608
   * - 3
     - ``mod_clk``
     - 607
     - 607
   * - 4
     - ``mod_clk``
     - 614
     - 617
   * - 5
     - ``mod_clk``
     - 627
     - 634
   * - 6
     - ``mod_clk``
     - 605
     - 607
   * - 7
     - ``mod_clk``
     - 607
     - 607
   * - 8 and 9
     - ``bus_clk``
     - 528 each
     - 528 each
   * - All
     - 
     - 5,938
     - 5,950

The 42 spare registers are on the chains of the base: each sits right after
the register whose clock leaf it shares. The ECO's 14 new registers joined
the chain of the nearest register on the free-running ``mod_clk`` tree,
right after it, and the two registers of the old swap pipeline left their
chains. The metal revision's new registers are spare registers, so its
chains are the base's.

Power
-----

The supply pins are on M8 and M9. Inside the block the grid uses M1 and M2
rails, M5 and M6 straps, and M7 straps that join M6 to M8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run b004)
     - ECO (run e006)
     - Metal (run m005)
     - Compact (run c002)
     - Speed grade (run w010)
   * - Power at SS on the bench workload (sign-off)
     - 51.32 mW
     - 51.35 mW
     - 51.34 mW
     - 51.72 mW
     - 56.53 mW
   * - Stream rate on the workload
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,500.0 Mbit/s
   * - Energy per bit
     - 22.81 pJ
     - 22.82 pJ
     - 22.81 pJ
     - 22.98 pJ
     - 22.61 pJ
   * - Static IR drop at SS, VDD and VSS
     - 1.84% and 1.81% (estimate)
     - 1.84% and 1.81% (estimate)
     - 1.84% and 1.81% (estimate)
     - 1.89% and 1.69% (estimate)
     - 1.31% and 1.40% (estimate)

Release run s011 rebuilt all five layouts byte-identical to these runs and
gave the same figures, and release run s012 rebuilt them again with the
register-file derivative (g011: 50.99 mW, 22.66 pJ per bit, static drop 1.49%
and 1.39%). Release 1.3's base without spares drew 51.18 mW
(22.74 pJ per bit, run s010); the spare cells add 0.14 mW.

By class, from our own estimate on the same layouts (the plan's section
Power; it reads 0.31 to 0.35 mW above sign-off in total), in mW. The base and
ECO columns come from ``make power-report`` and ``make eco-power-report`` in
the clone of release run s011. The metal revision has no estimate target of
its own.

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - ECO
     - Compact
     - Speed grade
   * - Table and buffer macros (Liberty and stated power)
     - 26.54
     - 26.54
     - 26.54
     - 29.42
   * - Registers
     - 9.64
     - 9.65
     - 9.66
     - 10.45
   * - Clock buffers and gates
     - 3.18
     - 3.18
     - 3.07
     - 3.38
   * - Logic, spare cells included
     - 9.77
     - 9.76
     - 10.08
     - 11.00
   * - Repair buffers
     - 1.23
     - 1.23
     - 1.31
     - 1.33
   * - Port buffers
     - 0.94
     - 0.94
     - 0.96
     - 0.95
   * - Hold buffers
     - 0.36
     - 0.36
     - 0.43
     - 0.38
   * - Total of the estimate
     - 51.64
     - 51.66
     - 52.05
     - 56.90

Leakage at SS is 1.44 to 1.61 mW of each total, 1.16 mW of it in the
macros' views. The speed grade's energy per bit is within the base's, which
its limits hold as a goal of 56.85 mW at 2,500 Mbit/s.

The power in the macros is an estimate. Their typical-only views give
16.3 mW on the workload in run s002, and the sign-off adds the power that the
specification assumes for them, 1.2 mW on each table macro and 0.6 mW on the
buffer (10.2 mW in all). The IR drop is computed at the whole 51.2 mW, so it
is an estimate too.

The specification limits static IR drop to 2% per rail. The limit is shared
between the block and the top level, because their drops add. The block's
share is its own drop from its supply pins to its cells, 1.84% on VDD and
1.81% on VSS in run b004, as without the spares in run s002. That leaves the
top-level grid 0.16% on VDD and 0.19% on VSS from the bumps to the block's
pins, about 1.0 mV and 1.2 mV at 0.63 V. The compact derivative takes 1.89% on VDD and 1.69% on VSS, which
leaves the top level 0.11% (0.7 mV) and 0.31% (2.0 mV). The block's grid was
designed to the whole 2%. A larger share for the top level would need a
denser grid in the block. The compact derivative's M8 pairs sit at a 20.7 um
pitch from 3.16 um above the die's south edge, where the base's sit at
21.6 um from 6.16 um.

Layers and cells
----------------

* Signals are routed on M2 to M7, within the M1 to M7 that the specification
  allows. M8 and M9 carry only the supply grid and pins.
* SLVT cells are at most 28% of the placed cells, not counting fill, decap
  and tap cells.
* The SRAM timing views are typical only and serve every corner. Every path
  that starts or ends at a macro is therefore an estimate, in both revisions
  and in the figures above. The SDC of both modes derates the macros' cell
  delays by 10% (0.90 early, 1.10 late) against 5% for the other cells. The
  port paths start or end at port registers and pass through no macro.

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

``make handoff`` writes the views of each layout from its routed database
into a folder of its own, ``build/handoff/base``, ``build/handoff/eco``, ``build/handoff/metal``,
``build/handoff/compact``, ``build/handoff/fast`` and ``build/handoff/regfile``.
The register-file derivative's folder also holds ``regfile.sdc``, which
follows each mode's source SDC, and its stand-alone SDCs include it. The speed grade's
manifest also states its ``mod_clk`` period, which its stand-alone SDCs
are checked to hold.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Database
     - ``anatase_mod.odb``, ``anatase_mod.def``
     - routed layout
   * - GDS
     - ``anatase_mod.gds``
     - layout with the standard cells merged
   * - LEF
     - ``anatase_mod.lef``
     - abstract with pins and blockages
   * - Liberty
     - ``anatase_mod_SS.lib``, ``anatase_mod_TT.lib``, ``anatase_mod_FF.lib``
     - timing model at each corner
   * - Netlist
     - ``anatase_mod.v``
     - routed Verilog netlist with the scan chains
   * - SPEF
     - ``anatase_mod_slow.spef``, ``anatase_mod_fast.spef``
     - extracted parasitics
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - constraints of the function and shift modes, as written
   * - Stand-alone SDC
     - ``anatase_mod_func_SS.sdc``, ``anatase_mod_func_FF.sdc``,
       ``anatase_mod_shift_SS.sdc``, ``anatase_mod_shift_FF.sdc``
     - the same constraints as the timer read them on the routed layout at
       one corner, with every port delay's reference pin written out
   * - Manifest
     - ``MANIFEST.txt``
     - revision, commit, run and the sha256 of every file

The SRAM macros have no layout in the PDK and stay empty cells in the GDS,
under their LEF names. The PDK has one set of extraction rules, which serves
the slow and the fast corner, so the two SPEF files are copies of one
extraction. The manifest says so, and their checksums match.

Each Liberty view is written in a session with its corner alone, from the
function-mode SDC without the port driver. The writer leaves out exceptions
given with ``-through`` or ``-to``, and the function-mode SDC has none in
force.

Both SDCs set the port budgets against the mean clock arrival at the port
registers, which procedures of the sign-off command compute from the routed
layout, so they can be read only where that command is installed. The
stand-alone SDCs need no such procedure. For each mode and corner the timer
read the SDC on the routed DEF and SPEF with that corner's libraries alone
and wrote it out, each delay against the register clock pin nearest the mean
arrival. That pin differs between corners, so the SDC of the corner being
timed must be used. In fresh timer sessions on the three layouts, whose DEFs
equal those of release run s008, the stand-alone SDCs of function mode at SS and FF and of shift
mode at SS gave the same slack at every endpoint as their sources. In shift
mode at FF every port slack was the same, and one or two register endpoints
moved by at most 0.007 ps.

The stand-alone SDCs follow the handed-over SPEF and the PDK's Liberty. The
sign-off command extracts its own parasitics and can pick another reference
pin whose arrival lies within about 0.01 ps of the one written. In shift mode
the PDK's clock-gate model passes no rising edge with ``scan_en`` at 1, so
the pick is made among the registers outside the clock gates. Read with a
gate model that passes the edge, the base's shift-mode SDC moved port slacks
by up to 0.66 ps.
