Anatase-MOD verification
========================

The RTL is checked against the interface note (Anatase-MOD interface) by a
self-checking testbench and a bit-exact reference model, and the layout's
netlists by equivalence and by a few checks of our own. The sign-off command
(``signoff``) runs the testbench, its coverage and mutants, gate-level
simulation and every layout and timing check.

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
       four times. The run prints ``throughput_mbps`` and ``latency_cycles``
       and gives the activity for power.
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
Line and branch coverage is 100% (394 lines, 125 branches at commit c9a9701,
and the same in sign-off run s002), and CI holds it at 90% or more.

Mutants
-------

The sign-off mutant run is part of CI. At commit c9a9701, and again in run
s002, it caught 29 of 30 mutants drawn over all modules and 19 of 20 in control
logic. Two survive, and each removes a synchronous reset from a register that
reloads from cleared logic:

* 17, the bank mux select, which follows the read select one clock later.
* 106, the I history of the integer delay, which shifts in cleared samples.

Both registers are cleared within two clocks of a reset that has already
cleared their sources, and the specified reset lasts at least four clocks, so
no conforming stimulus can show the difference.

CI runs the testbench with coverage and mutants on the register-file
derivative's RTL as well (``make regfile-bench``), since its shaper, with the
window sum and its saturation, and its memory wrapper are files of their own
that the base's runs do not reach. In run g012, at commit 8da10e3, it passed
every test, covered 393 of 393 lines and 125 of 125 branches, and caught 29 of
30 mutants over all modules and 19 of 20 in control logic, with the same two
survivors. In run g013, a copy of the derivative's shaper whose saturation
test compares the sum's top bit with itself, so that the window sum wraps
instead of clipping, passed every other run and failed ``extreme``.

Reference model
---------------

``model/anatase_model.py`` follows the interface note bit by bit, in the base
revision or, with ``revision="eco"``, in the ECO revision. It has no reset.
``model/test_model.py`` has 16 hand-checked cases, four of them on the ECO
rule, and each was seen to fail on a broken copy of the model. The ``model``
run of the testbench replays the model's stream case against the RTL, so bench,
model and RTL are seen to agree on 5,184 samples. The generator also writes an
ECO case, which the ECO testbench replays (see below).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - ``make check-floorplan``
     - utilization, aspect, keep-outs, pin sides, bus pins at one x, macro
       orientation, ten chains, routing layers. For the speed grade, the die,
       every pin's layer and box and every macro's place and orientation
       equal to the base's listing
     - a DEF with one table macro flipped, and one with ``mbus_out[5]`` moved
       off its edge. For the comparison, a base listing with ``mbus_in[7]``
       moved by 216 database units (run f002), and the compact database
       against the base's listing
   * - ``make clock-report``
     - slew at every clock-tree pin within 77 ps at SS and 60 ps at TT and
       FF (80 ps at SS up to release 1.2), port registers within 5% of the period or 30 ps of the mean, at
       SS, FF and TT in both modes. It also prints each interface's port
       register offsets, signed
     - a 30 ps slew limit, given as ``CLOCK_SLEW_LIMIT``
   * - ``make handoff``
     - every written SDC stands alone, gives each port delay its reference
       pin and, for the speed grade, clocks ``mod_clk`` at 800 ps
     - a hand-off folder checked against a period of 888.8 ps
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
   * - ``make spare-check``
     - every spare of the settings present by group and master, fixed, its
       inputs on its group's tie nets and its output unloaded, and every spare
       register on the leaf and chain of the free-running ``mod_clk`` register
       before it. With ``SPARE_USE=allowed`` (``make metal-spare-check``) the
       spares in use are listed by master and the rest checked
     - copies of the base with a spare deleted, an input moved off its tie
       net, an output loaded, a register's clock moved to another leaf, a
       register behind a gated register, and a spare left unfixed
   * - ``make metal-spare-count``
     - the patched RTL synthesized onto the spare masters alone, its cones
       cut against the base, and at least two spares for every cone cell of
       each master
     - settings with too few spares, and a cone from the whole library
   * - ``make metal-eq``
     - the metal revision's netlist equal to the patched RTL, with its spare
       registers under the names of the registers that they implement
     - renaming with a wrong master or an instance that is not there (the
       proof itself has not been seen to fail)
   * - ``make power-report`` (an estimate, not a check)
     - power by class on the workload at SS at any stage; stops on a missing
       input, on an activity table with no net of the database, and on a
       limits file without the stated macro power; the activity script stops
       where the test fails or the dump's ``mod_clk`` rate is not the period's
     - an empty activity table, and a copy of the fast limits without
       ``macro_mw`` (both on the w008 layout)

ECO testbench
-------------

The ECO revision's testbench is the base testbench with the patch
``eco/tb.patch``, which ``make eco-src`` applies to the copy under
``build/eco/src``. Its scoreboard follows the interface note's ECO section. A
swap request accepted at edge a arms the swap, and the first frame start
accepted after it becomes the committing frame start. When the buffer reads
that word at edge f, the table reads from edge f + 3 use the new bank. Table
high halves and swap requests accepted from edge a + 1 to f + 1 are dropped,
and low halves stay pending. A reset disarms the swap. A swap request alone
never commits, so the setup swaps of the base runs are followed by a frame
start in the fill pattern and wait for the commit. The base runs are otherwise
unchanged.

The sign-off command allows twelve runs for a bench, so the ECO cases share two
new runs, and the ``model`` run also replays the model's ECO case. The full
buffer makes ``eco_swap`` as long as ``workload``, and it has the same
watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``eco_swap``
     - * R1: four commits between banks that hold one entry each, checked
         at the pins around the committing frame's first symbol for four
         delay pairs (I on the sample that ``dac_frame`` marks, Q two samples
         later plus the delay difference), then ten commits between random
         banks in a running stream
       * R5: a swap request with an empty buffer and with 0, 1, 3 and 5
         frame starts waiting in the buffer, a committing frame start
         accepted from four clocks to zero before a read slot (two clocks
         before, it waits in the holding register), and six requests in a
         stream with a frame start in every second word
       * R5: a commit on a lone frame start, then a full buffer while the
         next swap is armed, so the old committing frame start's buffer
         address comes round again one word before the new one
       * R5: a swap request as the next word after a lone committing frame
         start, then 257 data words without a frame start at line rate, so
         that a data word is written at the old frame start's buffer address
         while the new swap waits, with both rails checked to hold the bank up
         to the next frame's first symbol
       * the commit behind a full buffer, at most 8,192 + 16 clocks after
         the committing frame start's acceptance (8,192 seen)
       * R6, R13, R14: table entries and swap requests at edges a - 2 to
         a + 5 and f to f + 2, each placed at its edge and checked to be
         accepted there, with entries 0 and 127 of both banks read afterwards
         by all-ones and all-zeros words
       * R13: a packet of register writes, table entries and a second swap
         request right behind the committing frame start, with no read slot
         missed in the frame, and a whole table load behind it
       * register writes while armed, checked while the swap is still armed
   * - ``eco_reset``
     - minimum-length resets while armed with no frame start, with the
       committing frame start still in the buffer, and with the first reset
       edge at each edge from f - 2 to f + 5, and a swap request as the first
       word after reset, with and without a swap armed before the reset
   * - ``model``
     - after the base case, the model's ECO case of 46 words: three commits,
       two frame starts waiting at the first swap request, a high half and a
       swap request at a + 2 and a + 3, a packet right behind the committing
       frame start, entry halves at f + 1 and f + 2 and at f and f + 1, and a
       swap request at f + 2

We ran ``make eco-sim`` on the ECO RTL, ``make sim`` on the base RTL, and the
ECO testbench built with the base RTL:

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Result
   * - ECO testbench, ECO RTL
     - 12
     - all pass. ``eco_swap`` checks 274,194 samples in 35,668 clocks,
       ``eco_reset`` 36,682 in 5,691, and ``model`` finds 0 of 5,184 base and 0
       of 2,368 ECO case lines differing
   * - base testbench, base RTL
     - 10
     - all pass
   * - ECO testbench, base RTL
     - 12
     - ``eco_swap``, ``eco_reset``, ``model``, ``config``, ``swap``, ``reset``
       and ``extreme`` fail, as they should

``signoff run signoff/anatase_mod_eco.toml --only
lock,design,bench,coverage,mutants`` passes every check it ran. Line and branch
coverage of the ECO RTL is 100% (420 lines, 140 branches), and 29 of 30
mutants over all modules and 19 of 20 in control logic were caught, as in the
ECO sign-off run s004. The two
survivors are the lost resets of the bank mux select and of the I history of
the integer delay, the same registers as in the base revision (see Mutants).

We also ran the mutant check with the ECO testbench cut down to ``eco_swap``,
``eco_reset`` and ``model``, with three draws (seeds 1 to 3), to see what the
ECO runs catch on their own. They caught every mutant in the swap, commit and
bank select logic but one: the buffer write term of the condition that marks
the committing frame start as written, stuck at 1. The whole ECO testbench of
that time left it too (seed 2: 30 of 30 and 18 of 20 caught, with this mutant
and the lost reset of the matrix's frame flag surviving). The other survivors
of the cut-down runs lie in the skew FIR and matrix arithmetic, the buffer-full
flags and the configuration decoder, which the base runs cover.

A review of the ECO found a conforming stimulus that shows this mutant. At line
rate (one data word every 32 clocks) the framer sends a swap request S1, a lone
frame start F1 that commits it, and a second swap request S2 as the next word
after F1. Then come 257 data words without a frame start and a frame start F2.
The ECO RTL commits S1 on the first symbol of F1 and S2 on the first symbol of
F2. The mutant keeps the mark, with F1's buffer address, while F1 stays in the
holding register after the commit, so the mark is still set when S2 arms the
next swap. It commits S2 when the buffer reads the data word that was written
at F1's old address, 64 clocks before F2's first symbol.

``eco_swap`` now contains this case, between the pin checks of R1 and the
commits between random banks. The scoreboard checks every sample as in the
other cases, and the case also checks that both rails show the held bank for
the last 96 clocks before F2's first symbol and the new bank from that symbol
on. The run takes 35,668 clocks (0.3 s in the simulator), within its watchdog
of 60,000 clocks.

We ran ``eco_swap`` on a scratch copy of the ECO RTL in which ``mod_ebuf.sv``
sets ``commit_written`` on ``hold_commit`` alone instead of ``buffer_write &
hold_commit``. The run ends with ``BENCH FAIL`` and 600 errors. The first is at
edge 11,164, where ``dac_i`` shows the new bank 256 samples (64 clocks) before
F2's first symbol. The sign-off mutant check above was run again with the new
case and gave the same result, but its draw does not contain this mutant. The
draw of seed 2, which does, was not run again.

The Python model has no reset, so a reset while armed is checked only against
the testbench's own scoreboard. The four-state simulation and the gate-level
runs of the ECO bench were not run for this note.
