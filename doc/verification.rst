Anatase-MOD verification
========================

The RTL is checked against the interface note by a self-checking testbench and
a bit-exact reference model, and the layout's netlists by equivalence and by a
few checks of our own. The sign-off command (``signoff``) runs the testbench,
its coverage and mutants, gate-level simulation and every layout and timing
check. This note lists what we run and what each run covers.

Testbench
---------

``tb/anatase_mod_tb.sv`` was written from the interface note. Its scoreboard
predicts ``dac_i``, ``dac_q`` and ``dac_frame`` in every clock from the words that
were accepted, and checks the handshake, word order and the memory bus. Each
run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.
A watchdog ends a hung run.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - sustained full-rate traffic with frames that wraps the buffer more than
       four times; prints ``throughput_mbps`` and ``latency_cycles``; gives the
       activity for power
   * - ``config``
     - every register through its effect, all eight tables loaded by
       configuration words, dropped addresses and opcodes, cut table entries
       with and without idle clocks before the high half
   * - ``swap``
     - mid-stream swap between the two roll-off tables, compared sample by
       sample, a write packet followed at once by a swap, two swaps
   * - ``frame``
     - ``dac_frame`` clock and lane for twelve delay pairs, Q two samples after I
   * - ``idle``
     - latency from six start phases, writes around a read slot, gapped stream
   * - ``burst``
     - bursts of 70 and 100 words, a full buffer, 31 words in 32 clocks, no
       word lost
   * - ``reset``
     - minimum-length resets in mid-traffic with ``s_axis_tvalid`` high, an access
       in the first clock after reset, resets inside a packet and between the
       halves of an entry, random start states
   * - ``extreme``
     - saturation of the window sum, the FIR and the output both ways, limit
       settings, sums on a rounding step
   * - ``mbus``
     - the memory bus two ``bus_clk`` stages late, through three ``mod_clk``
       resets
   * - ``model``
     - the reference model's stream case, sample by sample

The runs take about one second together in the simulator, plus the build.
Line and branch coverage is 100% (394 lines, 125 branches at commit c9a9701), and
CI holds it at 90% or more.

Mutants
-------

The sign-off mutant run is part of CI. At commit c9a9701 it caught 29 of 30
mutants drawn over all modules and 19 of 20 in control logic. Two survive, and
each removes a synchronous reset from a register that reloads from cleared
logic:

* 17, the bank mux select, which follows the read select one clock later.
* 106, the I history of the integer delay, which shifts in cleared samples.

Both registers are cleared within two clocks of a reset that has already
cleared their sources, and the specified reset lasts at least four clocks, so
no conforming stimulus can show the difference.

Reference model
---------------

``model/anatase_model.py`` follows the interface note bit by bit.
``model/test_model.py`` has 13 hand-checked cases, and each was seen to fail on
a broken copy of the model. The ``model`` run of the testbench replays the
model's stream case against the RTL, so bench, model and RTL are seen to agree
on 5,184 samples.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - ``make check-floorplan``
     - utilization, aspect, keep-outs, pin sides, bus pins at one x, macro
       orientation, ten chains, routing layers
     - a DEF with one table macro flipped; a DEF with ``mbus_out[5]`` moved off
       its edge
   * - ``make scan-shift``
     - 256 bits through each of the ten chains of the layout's netlist, lengths
       and inversions traced from the netlist
     - a copy with one SI tied low, one SE tied low, and one clock gate's test
       enable tied low
   * - ``make xcheck``
     - ``s_axis_tready`` and ``dac_frame`` never unknown from the first reset edge,
       in four states, on the RTL and on the placed netlist
     - an RTL copy with the ready register's reset removed (the netlist run has
       not been seen to fail)
   * - ``make slvt-share``
     - SLVT at most 28% of placed cells, fill, decap and taps aside
     - a DEF copy with many cells renamed to SLVT
   * - ``make eq``
     - the layout's last netlist equal to the RTL, with ``scan_en`` at 0
     - a netlist with one NAND swapped for a NOR

ECO test plan
-------------

The ECO revision's bench is not built yet. It must cover these cases, which
the interface note's ECO section settles:

* a swap with zero, one and several frame starts already in the buffer when
  the swap word arrives, committing on the first frame start accepted after
  it (R5)
* the commit compared sample by sample, Q switching two samples after I (R1)
* table writes and a second swap word while a swap is armed, which are dropped
  (R6, R13, R14)
* a configuration packet right behind the frame start of the swap word, with
  no gap in the frame (R13)
* register writes while a swap is armed, which act at once
