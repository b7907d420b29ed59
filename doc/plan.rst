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

The slew at every pin of a clock tree (ports, buffers, gates, register and
macro clock pins) is held to a target for each corner, which ``make
clock-report`` checks on every layout in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Target
     - Derivation
   * - SS
     - 77 ps
     - Setup. The allowance is 5 ps of the cycle for the clock edge. The
       RVT scan flop (SDFHx1), which most flops are, takes 132.2 ps of
       clock-to-QN plus setup at a 40 ps clock edge, its best, and 137.5 ps
       at 80 ps, 5.3 ps more; the timer interpolates linearly between the
       Liberty table's points at 40 and 80 ps, so the flop loses 5 ps at
       77.7 ps and 4.9 ps at 77 ps. The LVT flop loses less (96.7 and
       101.7 ps, 5.0 ps at 80 ps). The target is 77 ps, 9.6% of the speed
       grade's 800 ps period.
   * - FF
     - 60 ps
     - Hold. With launch and capture on edges of equal slew, clock-to-QN
       minus hold of the RVT scan flop is 45.6 ps at 20 ps, 44.9 ps at 60 ps
       and 44.2 ps at 80 ps. We allow it to lose under 1 ps of the 8 ps hold
       uncertainty. A capture flop on a slower edge than its launch flop
       pays more (7.4 ps for RVT from 20 to 60 ps), which the tree's leaf
       sizing keeps apart.
   * - TT
     - 60 ps
     - No timing is signed off at TT. Its slews lie between those at SS and
       FF, and it takes the tighter FF target because the integrator uses the
       typical view for setup and hold estimates alike.

The tree builder sizes the tree for 45 ps at the register clock pins at SS.
That leaves 32 ps for the routed wires and for the table gates, whose nets are
the longest in the tree. Release 1.2 and earlier checked the SS figure against
80 ps, derived from an allowance that the flop's own figure exceeded (5.3 ps
against 5 ps); the target was lowered to 77 ps, and every layout below was
under it already. The worst ``mod_clk`` pin of each layout, from the
clock check (the base from run b004, whose tree the ECO and metal revisions
keep, the compact derivative from release run s008 and the speed grade from
run w010; release 1.2's speed grade, run f002, read 70.8, 48.5 and 46.6 ps,
and release 1.3's base 70.7, 58.3 and 54.6 ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - SS
     - TT
     - FF
   * - Base, ECO and metal revisions
     - 72.9 ps
     - 58.0 ps
     - 51.9 ps
   * - Compact derivative
     - 70.4 ps
     - 47.0 ps
     - 36.9 ps
   * - Speed grade
     - 75.7 ps
     - 57.2 ps
     - 49.7 ps

The worst pin is a table gate's input or output, except on the recovered
speed grade, where it is one of the FIR launch registers that moved up the
tree (section Power). ``bus_clk``
stays under 40 ps at every corner.

Repair follows the tree with the SDC read again, setup at SS and hold at FF
with both corners loaded. Hold is repaired to a margin of 5 ps. On release
1.2's speed grade sign-off read hold at FF 2.4 ps below the flow's final timing
(4.6 ps on ``bus_clk`` against 7.0 ps), which the margin covers. It did not
cover the base in run b003, where sign-off read +2.0 ps at ``s_axis_tdata[30]``
and the flow +10.2 ps, 8.2 ps apart. The gap is diagnosed in the register-file
derivative's run record. Most hold buffers land on the ``mbus_in`` stage 1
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

Spare cells and the metal-only ECO
----------------------------------

The seamless roll-off change still waits for the customer's approval. With
spare cells in the base, the base layers can go to the fab now, and the change
costs only metal and via masks once approved. The spares are also the block's
reserve for any later fix. A third revision of the base, ``metal``, builds the
ECO revision's patched RTL from the base's own cells and new wires alone, on
the base's routed database. No RTL changes.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Content
   * - base
     - ``signoff/anatase_mod.toml``
     - the frozen RTL (commit 7b45ba0) with spare cells placed, tied off and
       routed
   * - eco
     - ``signoff/anatase_mod_eco.toml``
     - the all-layer ECO stage, unchanged in method, on the new base's routed
       database
   * - metal
     - ``signoff/anatase_mod_metal.toml``
     - the same patched RTL and testbench as eco, from the base's cells and
       wires, with every cell's master, place and orientation kept
   * - compact, fast
     - as before
     - no spares, DEFs unchanged

Spare masters
~~~~~~~~~~~~~

The spares come from the kit's RVT library: the design's scan register
(SDFHx1), INVx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XNOR2x1, BUFx2 and the
HB1xp67 hold delay cell, with TIELOx1 and TIEHIx1 cells. NAND, NOR and the
22 gates build any function in two levels, XNOR serves the comparators and
counters that a fix usually touches, and the buffer and delay cell serve hold.
The kit has no MUX2, so a select takes an OAI22 or AOI22 and an inverter.

The count comes from the change itself. The patched RTL was synthesized again
with every cell outside the spare set barred (``SYNTH_ONLY_MASTERS``, make
``build/metal/synth/anatase_mod.v``), and the ECO patch generator cut the new
and changed registers' cones out of that netlist down to nets that the base
already carries. The cones take 90 cells:

.. list-table::
   :header-rows: 1

   * - Master
     - Cone
     - Spares
   * - SDFHx1 (registers)
     - 14
     - 42
   * - NAND2x1
     - 24
     - 62
   * - NOR2x1
     - 24
     - 62
   * - OAI22x1
     - 10
     - 21
   * - INVx1
     - 9
     - 32
   * - XNOR2x1
     - 9
     - 20
   * - AOI22x1, BUFx2, HB1xp67
     - 0
     - 10, 8, 28

The whole-library synthesis of run e001 gave 68 cells, 12 of their masters
outside the spare set, so the spare mix is sized from this count and not from
e001's. The groups together hold at least twice the cone count of every
master, and the grid adds a reserve. ``make metal-spare-count`` repeats the
synthesis and the count on the placed base in CI and fails when a master falls
under twice its cone count.

Places
~~~~~~

The groups follow the change's data flow. Run e001's cells landed west of the
table rows in the ingest, buffer-control and configuration area, and beside the
bank select between the rows. Each group is placed at the median of the
placed registers that its patterns name, and the cone cells were shared out by
where e001's cells landed (about half at the buffer control, a quarter at the
ingest, a fifth at the configuration registers):

.. list-table::
   :header-rows: 1

   * - Group
     - Aim (registers named)
     - Registers, gates
   * - ingest
     - ``u_ingest`` hold and port status, ``u_config`` swap and register
       commands
     - 4, 47
   * - buffer
     - ``u_ebuf.frame_flags``
     - 16, 86
   * - config
     - ``u_config.table_write`` and ``table_entry``
     - 8, 40
   * - bank
     - ``u_bank`` (beside the bank select's fence)
     - 2, 22
   * - grid, 12 points
     - every 40 x 25 um over the standard-cell area, off the macros, the bus
       bands and the bank select
     - 1 and 4 a point

.. image:: ../runs/018_spare_groups.png
   :width: 600
   :alt: the base with its spare groups: ingest red, buffer blue, config green, bank orange, grid purple

The spares join after placement repair, are legalized with the rest, and are
then fixed, so the tree builder, repair and the later legalizations leave them
where they are. The logic spares and the tie cells are also held against
sizing, and so are the tie nets, because repair otherwise buffered the buffer
group's tie-low net (about 200 pins) for the slew of its wire (run b001).
The spare registers stay free, since the tree builder cannot take a held
register.

Every spare input is on its group's tie-low net. Each spare register takes
the clock net and scan enable of the nearest free-running ``mod_clk`` register
that no other spare follows and joins that register's chain right after it
(M3). The tree is built with the spares as sinks; where the tree builder puts
a spare on another leaf than its predecessor's, the spare moves back to the
predecessor's leaf, and a leaf left without sinks loses its buffer (one in
run b002, which the ECO would otherwise have swept).

The spares as sinks also moved the upper tree. In run b003 the tree builder
hung seven of the eight table gates on one trunk net, whose slew at the
gates' clock inputs read 60.4 ps at TT once routed, over the clock check's
60 ps. The base therefore stops a table gate's climb up the tree (section
Clock trees) below a net whose slew at the gate, estimated at SS from the
placement, passes 80 ps. Release 1.3 read 76 ps there and 58.3 ps at TT once
routed, and run b004, with the stop, reads 58.0 ps at TT. One table macro
then leads the flops' mean by 25 ps instead of 60 ps, and hold repair covers
its inputs.

Cost
~~~~

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.3
     - With spares
   * - Cells placed (spares and ties)
     - 50,318
     - 50,592 (317)
   * - Spare cell area
     - 
     - 39.2 um2, 0.19% of the core
   * - ``mod_clk`` sinks
     - 4,848
     - 4,890
   * - ``mod_clk`` chain lengths
     - 605 each
     - 605 to 627 (chain 5 takes 22 spares)

The spares add leakage and a few clock sinks. Power and timing of the base
with spares are in the run record Spare cells and the metal-only revision.

Metal-only ECO
~~~~~~~~~~~~~~

The metal stage (``flow/metal.tcl``) starts from the base's routed database
and reads the patch that the ECO patch generator writes from the spare-master
synthesis. It works as follows:

* The two registers of the old swap pipeline stay on their leaves and chains
  with D on the nearest tie-low net. The cells that the change leaves without
  a load keep their places with their inputs on tie-low nets.
* Each cone cell aims at the centre of the nets that it joins, and takes the
  free spare of its master nearest to that aim. Registers go first. A new
  register keeps its spare's output net, which already continues its chain.
* Changed endpoints under the hold margin get a free spare delay cell or
  buffer in front of them. No other cell may serve.
* Only the nets whose pins changed lose their wires and are routed again, on
  M2 to M7 as in the base (M4). The kit's RC gives M1 almost no capacitance,
  so wires there would be timed without load.
* Fill, taps and every cell keep their master, place and orientation.

Each limit is met as in the base. Setup at SS and hold at FF are judged on
the changed endpoints before and after global routing, and by sign-off in
both modes. Port budgets, slew, capacitance, IR drop and the clock tree are
the base's, since no port path, supply or clock net changes. The metal
revision's configuration keeps ports, pins, pin order, outline, clock tree
and base layers, freezes V7 to M9, and sets goals of zero cells added,
resized and moved. It is proved equal to the ECO revision's synthesis and
runs the ECO testbench. The spare check lists the spares that it takes by
master.

The base shipped with these spares in release 1.4 (release run s011 at
commit ef0363b), so their places are fixed. A path of the change that the
spares near its aim cannot meet takes spares farther away, as some NAND2
cells near the ingest registers did in the metal revision, and never new
cells.

Register-file derivative
------------------------

The register-file derivative, ``anatase_mod_regfile``, serves an SoC whose
memory set has the kit's two-port register file at 128x64 in place of the
single-port SRAM. It takes the base's slot in the chip floorplan, so the die
(208.494 x 106.380 um), the pins, the clocks, the port budgets, the targets,
the function and the testbench are the base's. The eight table macros are
``fakeregfile_128x64`` in place of ``fakeram7_128x64``, and the buffer macro
stays ``fakeram_256x64``. The derivative's file list takes the table wrapper
and the shaper from ``rtl/regfile/`` and every other file from the frozen RTL
(commit 7b45ba0). ``flow/regfile.tcl`` holds the layout settings that differ.
The sign-off configuration is ``signoff/anatase_mod_regfile.toml`` with the
locked ``signoff/anatase_mod_regfile.limits.toml``, which holds the base's
limits with the specification's 1.2 mW on each register file and goals on the
die's width and height. This section was written while the derivative's
first floorplan and placement ran (run g001), and its floorplan figures come
from that run's report.

The macro
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - ``fakeram7_128x64`` (base)
     - ``fakeregfile_128x64``
   * - Ports
     - one (``addr_in``, ``ce_in``, ``we_in``, ``wd_in``, ``rd_out``, ``clk``)
     - read (``raddr_in``, ``ren_in``, ``rdata_out``, ``rclk``) and write
       (``waddr_in``, ``wen_in``, ``wdata_in``, ``wmask_in``, ``wclk``)
   * - Size
     - 16.72 x 21.6 um, 361.2 um2
     - 8.36 x 33.6 um, 280.9 um2
   * - Signal pins on the west edge at R0 (M4), from the south end
     - read data 0.05 to 9.14 um, write data 9.79 to 18.89 um, address and
       controls 19.54 to 21.38 um
     - read data 0.05 to 9.14 um, write data 9.60 to 18.70 um, read and
       write address 19.15 to 21.38 um, write mask 21.84 to 30.94 um,
       enables and clocks 31.39 to 31.85 um
   * - Clock pins
     - ``clk``, 25 fF, 1.345 pJ on each edge
     - ``rclk`` and ``wclk``, each 25 fF and 1.345 pJ on each edge
   * - Read delay (typical-only view)
     - 218 ps
     - 218 ps
   * - Blocked layers
     - M1 to M4, supply pins on M4 across the width
     - the same

The register file's delays take the SRAMs' 10% derate
(``constraints/regfile.sdc``), and figures that rest on either view are
estimates.

The table wrapper (``rtl/regfile/mod_sram_128x64.sv``) maps the base's one port
onto two. The read and write address both take the wrapper's address, and every
write-mask bit is tied high. One address serves both ports because the base
never reads and writes one table macro in the same cycle. The active bank is
read and never written, since a write hit needs the bank to be inactive, and a
write hits only the shadow bank, which is not read. The bank muxes take
``mux_select``, which follows ``read_select`` one clock later, so a swap never
muxes a macro that was not read.

The kit's behavioural file of the register file has a single-port pin list that
matches neither its LEF nor its Liberty. The simulations use our own
plain-overwrite model, ``models/fakeregfile_128x64.sv``, which honours the
write mask.

Clock gates
~~~~~~~~~~~

Each macro has a read gate (``u_read_gate_wXbY``), enabled while its bank is
active, and a write gate (``u_write_gate_wXbY``), enabled on a write hit, both
with the test enable on ``scan_en``. The active macro's write clock and the
shadow macro's read clock stand still, and the block has 36 clock gates against
the base's 28. One gate on both pins fails twice (D1, D3):

* It clocks both ports of every active macro each cycle. The view charges
  1.345 pJ on each rising and each falling edge, 3.03 mW for a pin clocked
  every cycle, so an active macro would draw about 7.4 mW instead of 4.4 mW
  (with the stated 1.2 mW). The block would go from about 51 to about 63 mW,
  and the base's drop of 1.84%, scaled with the power, to about 2.3%.
* It would drive about 52 fF, two pins and their wire. The kit's ICGx5 then
  gives about 128 ps at SS and 84 ps at TT, against the clock check's 77 and
  60 ps.

Each gate keeps the base's load of one 25 fF pin. The clock stage and the
floorplan find the macro clock pins by name (``macro_clock_pins`` in
``flow/config.tcl`` lists ``clk``, ``rclk`` and ``wclk``). Each gate is placed
at its own clock pin (the two pins are 0.14 um apart) and hung on the register
tree after the tree is built, as in the base.

Floorplan
~~~~~~~~~

The floorplan stage keeps the base's outline, pins, bus bands, buffer macro and
bank-select fence. It sizes them from the base's table macro, the frame macro
``fakeram7_128x64``, whose LEF it reads for the outline alone. The fence is
frozen at the base's 9.504 x 9.720 um, because the derivative's bank cells come
out 0.2 um2 smaller and would narrow it by one site.

The register files spread over the frame's table span, 26.622 to 114.346 um in
x. Each row holds two pairs, whose macros face each other across a channel, and
both rows turn their read data towards the logic between them:

.. list-table::
   :header-rows: 1

   * - Row
     - West macro
     - East macro
     - Read data
   * - North (``u_shape_i``)
     - MY
     - R0
     - south end, as in the base
   * - South (``u_shape_q``)
     - R180
     - MX
     - north end

The north row keeps the base's orientations. Flipped as well, it would put its
read data about 25 um from the middle, next to the north bus band (D4).

In run g001 the channels are 24.678 um wide (9.342 um in the base), where the
channel formula asks for 7.074 um. That is 2 x 80 untied inputs x 5 hold
buffers x 0.0729 um2 + 64 read bits x 0.4957 um2 = 90.0 um2 at 55% over 33.6
um, plus two 1.08 um halos. The 64 tied mask pins need no hold buffers. The
rows stand at y 8.112 and 64.656 um against the bus bands' halos, which leaves
64.656 - 8.112 - 33.6 - 2.16 = 20.78 um of logic between them (44.78 um in the
base). Over the 87.72 um span that is 1,823 um2, or 1,731 um2 beside the bank
fence (92.4 um2), against 3,836 um2 in the base.

That region must hold the window sums, the carry and the integer delays. In the
derivative's synthesized netlist we count each cell to the unit of the register
that it feeds, which gives 658 adder cells (76.6 um2) and 136 registers (49.6
um2 as scan flops) for the window sums of both rails and 2,112 cells (about 389
um2) for ``u_align``. That is about 516 um2, 30% of the region, before
placement spreads other logic into it. Its placed utilization goes into the run
record. If it overflows at global route, we try a second designed layout once,
with the window sums split between the channels, and record both runs.

Run g001 counts 6,858.5 um2 of cells and 2,949.4 um2 of macros over the base's
core of 204.174 x 102.060 um, 47.07%. The slot fixes the core and the register
files are 642 um2 smaller than the SRAMs, so the floorplan stage's target is
47% within 2 points, and no cell is added to raise it (D2).

Synthesis ties all 512 mask pins to one TIEHI cell, whose net would run across
both rows. The floorplan stage gives each table macro a TIEHI of its own for
its 64 ``wmask_in`` pins and holds cell and net against repair, which would
otherwise buffer a net of that size.

The derivative keeps the base's spare masters and group aims. Each cone cell of
the spare-master synthesis counts to the group whose aim lies nearest to its
own on this layout, and each group holds twice its count per master. The base's
shares came from run e001's whole-library synthesis and ran the ingest group
out of NAND2, so cone cells near the ingest registers took spares up to 21.3 um
from their aims. The grid of spare points is recounted on this floorplan. The
shares go into the run record once measured.

Power and IR drop
~~~~~~~~~~~~~~~~~

We start from the base's sign-off in run b004, 51.32 mW on the workload at SS
and a static drop of 1.84% on VDD and 1.81% on VSS. The changes, estimated from
the views before any layout:

* The split gates give the macros the base's clock edges per cycle, one read
  clock on each active macro and a write clock only on a table write. The views
  charge the same clock energy and the same 128.9 uW of leakage, so the macros'
  clock and leakage power stay the base's.
* The write address pins of the four active macros follow the window address.
  At 0.013 pJ a transition and about half a transition per bit and cycle, their
  28 pins add about 0.2 mW.
* The eight new gates see the clock every cycle but switch their outputs only
  on table writes, which adds under 0.05 mW by the kit's tables.
* The smaller macros change no view. Their effect on the wires is not estimated
  before placement.

We therefore expect about 51.6 mW, and compare the derivative's sign-off power
with the base's by class.

The drop cannot be carried over. A register file's supply pins span 8.26 um, so
three M5 straps of each net cross it at the 2.7 um pitch (four of VSS on the
two ``u_w0b0`` macros in run g001), against six or seven over an SRAM, and each
carries about twice the current. Over its 33.6 um height six or seven M6 straps
of each net take the current on, against three or four. We expect a larger drop
at the table macros, which we have not estimated, and size the straps over the
table columns from an early IR run on the placed derivative.

As built
~~~~~~~~

The first layout overflowed between the rows (run g003), so the second layout
was taken: the window sums stand in the channels, two lanes in each, and the
east units are held to their zone during global placement. The south row moves
up 24 nm, since flipped it put its pins off the M4 tracks, and each pair moves
until its pins lie between M5 tracks, clear of the memory bus, which narrows
the channels to 24.462 um. The spare groups are sized on the derivative's own
placement, and the table gates' hooks stop at a lower estimated slew. The
early drop was 1.49% on VDD and 1.39% on VSS, below the base's, so the base's
straps stand. Sign-off read 50.99 mW, 0.6 mW below our estimate (run g011).
The runs are recorded in the run notes (Register-file derivative).

Compact derivative
------------------

The compact derivative is the base revision's frozen netlist (commit 7b45ba0,
``SKEW_TAPS`` = 8) with the same constraints, laid out again in an outline
sized at 65% utilization. Its die area must stay at or below 17,250 um2, and
every other target of the base holds. The layout scripts are the base's.
``flow/compact.tcl`` holds the settings that differ, and make runs the stages
in ``build/compact``.

Outline
~~~~~~~

The netlist after the scan swap has 6,827.8 um2 of cells and 3,591.5 um2 of
macros. At 65% the core needs 16,030 um2. At 2:1 in whole row pairs that is
166 pairs (89.640 um) by 3,312 sites (178.848 um). The die adds the base's
2.16 um margin on each side.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Compact
   * - Core
     - 204.174 x 102.060 um
     - 178.848 x 89.640 um
   * - Die
     - 208.494 x 106.380 um, 22,179.6 um2
     - 183.168 x 93.960 um, 17,210.5 um2
   * - Utilization at the floorplan
     - 50.00%
     - 64.99%
   * - West zone (buffer macro, ingest)
     - 23.38 um wide
     - 23.38 um wide
   * - Table rows, window channels
     - 87.73 um wide, channels 9.342 um
     - the same
   * - Bus bands
     - 4.86 um high
     - 4.86 um high
   * - Logic between the table rows
     - 44.78 um high
     - 32.35 um high
   * - East zone (skew FIR, gain-phase matrix)
     - 90.91 um wide
     - 65.58 um wide
   * - Bank-select fence
     - 9.50 x 9.72 um
     - 9.50 x 9.72 um

The die is 39.5 um2 under its limit. The margin therefore stays at 2.16 um,
and the core cannot be sized for less than about 64.8%.

What the smaller outline changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every size that follows from the macros, their pins or the bus width is kept,
and only the logic zones shrink.

* Table rows and channels. A channel holds hold buffers for the 2 x 73
  macro inputs and the bank mux and register of the 64 read bits (84.9 um2
  at 55% over the 21.6 um macro height, plus the halos), so it stays
  9.342 um. Its tracks are counted below.
* Memory bus. The 529 bus pins (528 bits and ``bus_clk``) sit on the M5
  tracks over the table span that are clear of the straps. The span keeps its
  87.73 um, so 1,564 of its 1,828 tracks are clear, and the pins keep a pitch
  of about 0.166 um (three clear tracks) on the shorter north and south
  edges. Each bit crosses both table rows on M5 or M7 over the macros, which
  block only M1 to M4.
* Hold buffers on ``mbus_in``. The base needed 996 (run s006), one to three a
  bit. They stand in or next to the south band, whose 426 um2 hold the 528
  stage 1 registers (192.5 um2). A thousand more buffers (73 um2) leave the
  band at 62%, so its height is kept.
* DSP region. The east zone shrinks to 65.58 um and would hold the skew FIR
  and the gain-phase matrix (5,240 um2 of cells) at 89%. We keep no fence
  there and let placement spread the DSP logic into the space between the
  table rows, whose 2,838 um2 the window sums fill only in part. In the first
  placement (run c001) 1,695 um2 of DSP cells sat between the rows, which
  were then 59% full, and the east zone 61%.
* Bank-select fence. Its size comes from the bank select's cells and the
  30 um2 kept free for the ECO, at 35%, and does not depend on the outline.
  It keeps its size and its place at the middle of the table span, so the
  ECO script can be applied to this layout later.
* Power grid. The rails and the M5 to M7 straps keep their pitches, which
  follow the cells and the channels. The current density rises with the
  utilization, by about 1.3 times, and the base's static drop (1.84%) left
  little room. The M8 pairs run east to west at a 21.6 um pitch from 4.0 um
  inside the core. In the 89.64 um core only four pairs fit at that pitch,
  and the north band lies 17.6 um beyond the last one. We place five pairs at
  a 20.7 um pitch from 1.0 um, so that both bands lie under a pair, and keep
  the M9 straps as they are. The current of every cell then runs at most
  about 10 um along an M7 strap to reach M8, as in the base (10.8 um), so we
  expect the drop near the base's 1.84%. That figure sits at a table macro's
  supply pins, whose current does not change, and the higher cell current
  adds only on the rails and the lower straps.

Routing demand
~~~~~~~~~~~~~~

We estimate the demand in each kind of channel from the nets that cross it
and the tracks it offers, and add the share that the global router holds
back by its layer adjustments (M2 30%, M3 and M4 20%, M5 15%, M6 and M7 10%)
and the share under power straps, since the router counts both as used. The
estimate uses floorplan figures only, but it was written after the first
global route (run c001) had been read.

* Window channel, 9.342 x 21.6 um. Along its width run 599 vertical tracks
  (M3 259, M5 194, M7 146), of which the router holds back 16% and the M5
  straps take 24. The 64 registered read bits, the address, data and
  control of two macros and the clock, about 211 nets, leave through the
  mouth. They fill 37% of the tracks there and about half of that averaged
  over the channel. Along its height run 1,347 horizontal tracks (M2 560,
  M4 450, M6 337), of which the router holds back 22% and the rails and M6
  straps take 124. 276 pin stubs enter them. We expect about 40% vertical and
  41% horizontal, and more for the mux and register wiring.
* Over the table rows, above the macros. M5 (1,828 tracks, 264 under straps)
  and M7 (1,370, about 100 under straps) carry the 528 bus bits and the
  ``bus_clk`` tree. Split evenly, the bits take 14% of M5 and 19% of M7, and
  with the held-back share we expect about 44% on M5 and 36% on M7.
* Between the table rows. The bus bits cross this region too, on 9% of its
  5,635 vertical tracks, on top of the logic below.
* Logic zones. The base's routed cells (7,387 um2, run s006) over the
  11,609 um2 of the compact core outside the macros and their halos give
  64%. At the base's routed wire length per cell area (331,152 um over
  7,387 um2) the wires then fill about 22% of the tracks in each direction.
  The router holds back 31% of the horizontal tracks, counting the rails and
  straps, and 21% of the vertical ones, so we expect about 53% horizontal and
  43% vertical, and 53% vertical between the rows with the bus.

The global router's figures for run c001 (``make compact-region-usage``,
percent of the tracks in the region, kept with the run record First compact
layout) compare as follows.

.. list-table::
   :header-rows: 1

   * - Region
     - Estimate, H / V
     - Router c001, H / V
     - Base router s006, H / V
   * - Window channels
     - 41% / 40%
     - 51 to 56% / 50 to 52%
     - 50 to 53% / 47 to 54%
   * - Over the table rows (M5, M7)
     - 44%, 36%
     - 47%, 39%
     - 47%, 41%
   * - Between the table rows
     - 53% / 53%
     - 69% / 52%
     - 60% / 51%
   * - East zone
     - 53% / 43%
     - 52% / 45%
     - 47% / 39%
   * - West zone
     - 53% / 43%
     - 63% / 49%
     - 53% / 41%

Over the rows, in the east zone and in the vertical direction between the
rows the router came within 3 points of the estimate. The channels read 10
to 15 points more, for the mux and register wiring that the crossing count
leaves out. Between the rows the router reads 16 points more horizontal
demand than the estimate. That region holds the DSP logic that spilled west,
and it carries both rails' window sums east to it. The west zone reads 10
points more horizontal demand, from the 138 signal pins on the buffer
macro's east edge and their hold buffers, which an average over the zone
leaves out. No region overflowed (run c001: 0 overflow, the worst gcell at
90% of its tracks).

Speed grade
-----------

The speed grade is the base revision's frozen RTL (commit 7b45ba0,
``SKEW_TAPS`` = 8) synthesized and laid out again for ``mod_clk`` at 800 ps
(1.25 GHz). It takes the base's place in the SoC floorplan, so the die
(208.494 x 106.380 um), every pin and every macro keep the base's layer,
coordinates and orientation. The floorplan check compares them with the base
layout and fails on any difference. Data rates scale with the clock:
2,500 Mbit/s in and 5 GS/s per rail at the DAC bus. Port budgets, uncertainty,
latency (at most 13 clocks) and ``bus_clk`` are the base's.

The grade is a setting of the base's scripts. Synthesis, every layout stage,
the clock check and the hand-off views read ``MOD_PERIOD`` = 800 ps through the
function-mode SDC, ``flow/fast.tcl`` holds the layout settings that differ,
and make runs the stages in ``build/fast``.

Starting point
~~~~~~~~~~~~~~

Single-cycle ``mod_clk`` paths lose exactly 88.8 ps, since the port delays,
uncertainty and clock latency do not depend on the period. We restated the
base's figures with a sign-off timing run of the routed base under the fast
limits (run f000), and read each path class with ``scripts/path_classes.tcl``
on sign-off's own extraction. The figures equal the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Path class (setup at SS)
     - Base at 800 ps (f000)
     - Failing endpoints
   * - Skew FIR, from ``u_align`` into the lanes
     - -60.2 ps
     - 228
   * - Skew FIR, its own registers into the lanes
     - -58.6 ps
     - 322
   * - Skew FIR out to the gain-phase matrix
     - -34.1 ps
     - 33
   * - Gain-phase matrix
     - -44.3 ps
     - 65
   * - Window sums and carry
     - +37.9 ps
     - 0
   * - Into and out of the table macros
     - +213.7 / +498.4 ps
     - 0
   * - Into and out of the buffer macro
     - +288.9 / +509.7 ps
     - 0
   * - Framer inputs
     - +18.3 ps
     - 0
   * - ``s_axis_tready``
     - +74.6 ps
     - 0
   * - DAC bus
     - +196.8 ps
     - 0

The classes share endpoints, so their counts overlap. Sign-off counts 414
failing endpoints in all (TNS -8.98 ns), all on ``mod_clk``, and hold at FF
stays at +5.8 ps. The worst path
(``u_align.q_out[17]`` to ``u_skew.g_lane[1].held[0][3]``) holds 767 ps of
XOR, XNOR, MAJ and AO cells, mostly RVT, and its launch clock arrives
55.9 ps after its capture clock in the flow's timer.

Path budget
~~~~~~~~~~~

At SS a cycle of 800 ps leaves 773 ps after the setup uncertainty. The scan
flop takes about 130 ps of it (RVT SDFHx1, as the scan swap places it:
clock-to-QN 105.6 ps and setup 26.6 ps at a 40 ps clock edge), or about
100 ps where repair moves it to LVT. We keep 20 ps for skew between launch
and capture and 15 ps for the 5% derates on the part of the tree that the
two do not share. A register-to-register path may therefore hold about
610 ps of derated logic and wire, or about 580 ps before the derate. The
base's worst FIR path, with 767 ps of logic, must lose about 190 ps, or
less where its flops are LVT.

.. list-table::
   :header-rows: 1

   * - Path class
     - Budget at 800 ps
     - How it is met
   * - Skew FIR stages, gain-phase matrix
     - 580 ps of logic and wire, slack at least 10 ps in the flow after
       routing
     - synthesis at 800 ps, with LVT taking the carry-save trees and
       final adders; the placement repair keeps 80 ps for the tree and
       wires
   * - Window sums and carry
     - the same
     - they already had 37.9 ps at 800 ps
   * - Table and buffer macro paths
     - the macro's 218 ps clock-to-output with a 10% derate, and 50 ps of
       hold on its inputs at every corner
     - macros clocked 60 ps ahead of the flops' mean as in the base; over
       150 ps of setup is left either way
   * - Framer inputs
     - 400 ps after the mean clock arrival, less the uncertainty and the
       port register's setup, for the port buffer, wire and logic
     - a closure target of its own; the port registers' clock is held
       near the mean arrival (below), and the sign-off port budgets judge it
   * - ``s_axis_tready``
     - 400 ps before the next mean arrival, after clock-to-QN
     - 74.6 ps already in hand
   * - DAC bus
     - 356 ps before the next mean arrival, after clock-to-QN
     - 196.8 ps already in hand

Synthesis at 800 ps (LVT and RVT, the first giving the flops and clock
buffers) gives 45,535 cells against the base's 44,218, 3% more, and 6,943.7
um2 after the scan swap against 6,827.8. The growth is faster logic in the
FIR and the matrix: the LVT share rises from 38% to 51%. With the base's
macros the frozen core is then 50.56% full, inside the floorplan's 50 +/- 2%.
Synthesis estimates 51.5 ps of slack on ``mod_clk`` after its layout
estimate (base: 115.6 ps at 888.8 ps).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT only. SLVT enters in repair, on the paths that
still miss after placement, the tree or routing, and must stay at or below 28%
of the placed cells (about 14,400). The first placement repair of the fast
netlist used 3,928 SLVT cells (7.8%). We expect the FIR and matrix stage ends
and the port paths to take most of them, and plan for at most 20%, which
leaves room for an ECO.

Clock tree
~~~~~~~~~~

The tree builder, its buffers and its 45 ps aim at the register pins are the
base's. The plan for the fast grade:

* Launch and capture on the skew FIR. The registers of ``u_align`` and the
  lanes of ``u_skew`` lie in the same east zone and should sit on sibling
  branches, so that the 55.9 ps by which the base launched late on its worst
  path does not recur. We take the skew that the tree builder leaves, and use
  no further useful skew unless a routed run shows a stage-to-stage
  imbalance. The hold that any skew costs is repaired at FF after the tree.
  In run f002 the worst FIR path still launched 54.1 ps after its capture
  with the derates, and met with 27.9 ps in the flow, because its logic and
  clock-to-QN came to 665 ps against the base's 767 ps of logic alone.
  For power, the recovered grade moves these launch registers up the tree
  ahead of their capture registers (section Power, Recovery plan).
* Framer port registers. The input budget counts from the mean clock arrival
  at the port registers. A framer input register clocked earlier than the
  mean loses that time from its 400 ps, which the clock check's port limit
  (5% of the period, 40 ps) would not catch. The clock check therefore prints
  the signed offsets of each interface's port registers, and the sign-off
  port budgets judge the slack, which we keep at least 10 ps. In run f002
  the framer input registers sit 7.8 to 12.7 ps after the mean at SS.
* Room for hold repair. The base placed 1,227 hold buffers after its tree,
  most of them on the ``mbus_in`` stage 1 inputs. The fast netlist keeps the
  bus stages and their 500 ps budgets, so we expect a similar count, and keep
  the repair's limit of 20% more cells. The channels keep their room for the
  macro inputs.
* Slew. The tree is built to the targets of the base's section Clock trees
  (77 ps at SS, 60 ps at TT and FF), which the period of 800 ps sets.

Power grid
~~~~~~~~~~

The grid was sized from an early power and IR run on the fast netlist. The
sign-off command's extraction needs routed nets, so the run (f001) took the
fast netlist through the base's layout settings to routing, and ran only the
power and IR checks of the sign-off command on it.

* Power on the workload at 800 ps is 57.5 mW against the base's 51.2 mW. The
  table macros carry 1.34 mW each and the buffer 0.67 mW, 29.4 mW in all. The
  estimate of about 64 mW had assumed a larger netlist than synthesis gave
  (3% more cells than the base).
* The base grid drops 2.03% on VDD and 1.99% on VSS, at the centre of the
  table macro ``u_shape_i.u_w0b1``. The east zone, where the new cell current
  gathers, drops only 1.08% (VDD) and 1.17% (VSS), and the west zone 1.0%.
  The table macros decide the grid, not the logic.
* The drop at a macro follows its distance from the M7 straps. The four
  macros whose centres lie about 9 um from the nearest M7 pair drop 11.4 to
  12.8 mV, the other four 5.3 to 7.8 mV. A macro's current climbs from its M4
  pins to the M5 and M6 straps and then runs along M6 (1.32 ohm/um for a
  0.288 um strap) to M7 (0.74 ohm/um), which at the base's 21.6 um pitch is
  the longest and most resistive leg. M8 and M9 above are wide and close to
  the supply pins, and they carry the block's pins, so they stay as they are.

We therefore halve the M7 pitch to 10.8 um, everywhere, since M7 has room for
it (16% used after global routing) and the bus corridor keeps 88% of its M7
tracks. Two trials on the same netlist:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - VDD drop
     - VSS drop
     - Power
   * - 21.6 um (base, f001)
     - 2.03%
     - 1.99%
     - 57.5 mW
   * - 10.8 um (f002)
     - 1.32%
     - 1.40%
     - 58.5 mW
   * - 7.2 um (trial)
     - 1.13%
     - 1.17%
     - 60.0 mW

The 10.8 um pitch leaves about 0.6% of margin on each rail, which covers the
estimate's uncertainty in the macros' power. The finer pitch gains little more
for another 33% of M7 under straps, so it is not taken.

Power
-----

The speed grade must cost no more energy per bit than the base. The base
draws 51.18 mW on the bench workload at SS at 2,250.2 Mbit/s (22.74 pJ per
bit), so the grade may draw 56.85 mW at 2,500 Mbit/s, which the fast limits
hold as a goal on ``power_mw``. Release 1.2's grade drew 58.49 mW.

Estimate
~~~~~~~~

Sign-off's power check needs a routed layout, so runs are judged earlier with
an estimate of our own in the layout's timer (``make power-report``, with
``POWER_STAGE`` = place, cts, global-route or final, and the ``fast-``,
``compact-`` and ``eco-`` forms):

* Activity. ``scripts/power_activity`` simulates the configuration's
  synthesized netlist in the testbench's workload test at the configuration's
  period, and counts each net's transitions over the test's steady window
  (the window that sign-off uses). The table sets the activity of each net's
  driver in the stage's database. The nets that layout adds (port, repair and
  hold buffers, the clock tree) take the activity that the timer propagates
  from their drivers. The ECO revision is a patch on the base's routed
  netlist, whose anonymous net names are not those of the patched RTL's
  synthesis, so its table comes from its own routed netlist.
* Power. ``scripts/power_report.tcl`` prices every instance at SS with the
  stage's parasitics (placement or global-route estimates, or the final
  SPEF), adds the stated macro power of the limits file, and sums by class:
  macros, registers, clock tree (clock buffers and gates), logic from
  synthesis by unit (the unit of the first register or macro that a cell
  drives), repair buffers (``rebuffer*``, ``split*``), port buffers, hold
  buffers, and by internal, switching and leakage power and by threshold
  voltage outside the macros.
* Calibration. On release 1.2's final layouts the estimate reads 51.52 mW
  for the base (sign-off 51.18), 51.53 mW for the ECO revision (sign-off
  51.22), 52.05 mW for the compact derivative (sign-off 51.72) and 58.84 mW
  for the speed grade (sign-off 58.49): 0.31 to 0.35 mW high, and within
  0.16 mW of the sign-off table in every class of the base and the speed
  grade. Each run record puts the estimate beside the sign-off figure of the
  same layout.

Breakdown of the layouts
~~~~~~~~~~~~~~~~~~~~~~~~

Estimates on the final layouts at SS, in mW (base, ECO and compact from the
release 1.2 layouts, rebuilt byte-identical; the speed grade of release 1.2
from run f002 and the recovered one from run w010):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - ECO revision
     - Compact
     - Fast, release 1.2
     - Fast, recovered
   * - Macros (Liberty and stated)
     - 26.54
     - 26.54
     - 26.54
     - 29.42
     - 29.42
   * - Registers (5,896)
     - 9.57
     - 9.59
     - 9.66
     - 10.66
     - 10.45
   * - Clock buffers and gates
     - 3.10
     - 3.10
     - 3.07
     - 3.37
     - 3.38
   * - Logic from synthesis
     - 9.75
     - 9.75
     - 10.08
     - 12.35
     - 11.00
   * - Repair buffers
     - 1.21
     - 1.21
     - 1.31
     - 1.74
     - 1.33
   * - Port buffers
     - 0.95
     - 0.95
     - 0.96
     - 0.94
     - 0.95
   * - Hold buffers
     - 0.39
     - 0.39
     - 0.43
     - 0.35
     - 0.38
   * - Total
     - 51.52
     - 51.53
     - 52.05
     - 58.84
     - 56.90
   * - Internal, switching, leakage (without the stated macro power)
     - 29.69, 10.19, 1.44
     - 29.69, 10.20, 1.44
     - 29.97, 10.27, 1.61
     - 33.95, 11.46, 2.04
     - 32.91, 11.12, 1.49
   * - SLVT cells, their leakage
     - 1,422, 0.14
     - 1,422, 0.14
     - 3,294, 0.31
     - 8,009, 0.71
     - 1,079, 0.13

The logic of the skew FIR (``u_skew``, 21,500 cells) and of the gain-phase
matrix (``u_iqcomp``, 11,800) takes 8.4 mW of the base's 9.75 mW and 10.4 of
release 1.2's 12.35 mW. Macros, registers, clock tree, port and hold buffers
scale with the clock alone: scaled from 888.8 to 800 ps, the base's would be
29.49, 10.63, 3.44, 1.05 and 0.43 mW.

Where the speed grade's power went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate at each stage of release 1.2's speed grade (run f002, the same
database at every stage; the placement has no tree and no hold buffers yet):

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Logic
     - Repair buffers
     - SLVT cells
   * - Placement
     - 54.92 mW
     - 11.75 mW
     - 1.72 mW
     - 3,719
   * - Tree and its repair
     - 57.87 mW
     - 11.45 mW
     - 1.65 mW
     - 3,191
   * - Global routes and their repair
     - 59.09 mW
     - 12.44 mW
     - 1.80 mW
     - 8,009
   * - Final
     - 58.84 mW
     - 12.35 mW
     - 1.74 mW
     - 8,009

Two causes stand out, the second in the first:

* The repair on the global routes. One endpoint missed by 8.9 ps
  (``u_skew.g_lane[2].held[0][6]``), and the repair sized every cell of the
  design together for slack and area, as the layout tool does before
  detailed routing unless told otherwise: 20,114 cells changed (14,718 of
  them in threshold voltage), SLVT rose from 3,191 to 8,009 cells and the
  logic from 11.45 to 12.44 mW. The worst slack went from -8.9 to +14.9 ps,
  far beyond what the one endpoint needed.
* The skew FIR's first stage. Its endpoint is that stage's, and the
  stage's launch registers (``u_align.q_out``) are clocked about 12 ps after
  the mean of its capture registers (``u_skew.g_lane*.held[0]``) at SS, 54 ps
  on the worst pair with the derates. The logic of ``u_skew`` pays for that
  skew in size and threshold voltage at every repair.

Synthesis mapped 51% of the cells to LVT (base 38%), and the placement repair
changed 47,841 cells to keep its 80 ps margin. The tree's repair gives much of
that back (its finish step sizes down where slack allows), so the placement
is not where the recovery starts.

Recovery plan
~~~~~~~~~~~~~

Each measure was judged at global route with the estimate on release 1.2's own
databases before any recovery layout was routed (runs w001 to w005 of the run
record Power recovery of the speed grade), and the plan takes those that
paid:

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected saving
     - Cost
   * - FIR launch ahead of capture: before the tree's repair, each
       ``u_align.q_out`` register clocked later than the mean of the
       ``u_skew.g_lane*.held[0]`` registers moves up the tree by one buffer
       (``clock_launch_ahead``, a setting of ``flow/cts.tcl``)
     - the cause of the 8.9 ps endpoint: the first stage's skew turned
       round before any sizing; no saving of its own is claimed
     - the moved registers take the slowest clock edges of the tree (about
       76 ps at SS against the 77 ps target); the paths into ``q_out``, which had
       119 ps in f002, lose what the registers gain (91.3 ps left in the
       flow's timing of run w010); hold on the first stage is repaired at
       FF
   * - Setup repair of failing paths alone on the global routes
       (``global_route_repair_scope failing``)
     - 1.2 mW: 59.09 to 57.91 mW at global route (w001)
     - 25 cells changed in place of 20,114; worst slack at global route
       +5.3 ps in place of +14.9 ps, hold unchanged, SLVT 15.6% to 6.2%
   * - Power recovery on the workload's activity after the tree's setup
       repair and after the global routes' (``power_recovery``): slack
       beyond the repair's aim goes back to power, cells only, hold repaired
       after it
     - 0.6 mW on the routes alone (w002: 57.32 mW), 0.7 mW after the tree
       as well (w003: 57.18 mW)
     - worst slack at global route about +1 to +5 ps, about +10 ps in the
       flow's final timing; SLVT about 2%; cells unchanged in count
   * - Placement margin of 40 ps in place of 80 ps
     - 0.05 mW (w005 against w003), within the estimate's noise
     - final setup +3.5 ps in the flow: not taken
   * - Hold margin of 8 ps for the speed grade, added after the first
       recovered layout's sign-off read hold at FF 3.0 ps below the flow on
       the scan input of chain 8 (4.5 ps, under release 1.2's 4.6 ps)
     - none; it costs 36 hold buffers and 0.02 mW (w009)
     - none in setup (+14.0 ps in the flow on the trial)
   * - Leaner repair and hold buffering
     - repair buffers follow from the two repairs above (1.74 to about
       1.4 mW); hold buffering is left as it is
     - hold at FF must not thin below release 1.2's +4.6 ps at sign-off

Recovery after detailed routing, on extracted wires, was tried on the routed
trial w005: 0.2 mW, but most of the cells that it changed took another size
rather than another threshold voltage, which the routes would have to follow,
so the recovery stays on the global routes, where the next routing takes the
changes in.

Expected result: about 56.9 mW by the estimate, so about 56.5 mW at sign-off,
0.3 mW under the goal, with hold at FF at or above release 1.2's +4.6 ps. If the goal were missed, the next measures would be
RVT clock buffers at the tree's leaves and a synthesis of the FIR with RVT
first; neither is planned.
