Speed grade sign-off
====================

``make fast-sign-off-run`` ran the whole sign-off on the layout of run f002
(``signoff/anatase_mod_fast.toml``, layout built at commit 47afc92). Every
check passed but the record, which had no rows for the speed grade yet, as
for the compact derivative's first sign-off. The figures were then written
into ``runs/signoff.csv`` by a second run of the checks that hold them, with
``--record`` (run f003). The check lines of f002 are kept in
``runs/014_signoff.txt``, and its last lines are::

    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL anatase_mod_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure, f002
     - Speed grade
     - Limit
   * - Setup at SS, function mode
     - +34.5 ps (``u_align.q_out[60]`` into ``u_skew.g_lane[3].held[0][15]``)
     - 800 ps, 27 ps uncertainty, 5% OCV
   * - Hold at FF, both modes
     - +4.6 ps (``scan_in[8]`` into ``u_mbus.stage1[5]``)
     - 8 ps uncertainty
   * - Framer inputs, setup at SS and hold at FF
     - +141.1 ps and +10.3 ps
     - 400 ps budget
   * - ``s_axis_tready``
     - +185.6 ps and +61.3 ps
     - 400 ps budget
   * - DAC bus
     - +238.4 ps and +52.7 ps
     - 356 ps budget
   * - Static drop, VDD and VSS
     - 1.32% and 1.40%, at ``u_shape_i.u_w0b1``
     - 2% per rail, macros at 1.34 and 0.67 mW
   * - Power on the workload at SS
     - 58.5 mW, 29.4 mW of it in the macros
     - 
   * - Throughput and latency
     - 2,500.0 Mbit/s, 12 clocks
     - at least 2,500 Mbit/s, at most 13 clocks
   * - Die
     - 208.494 x 106.380 um, 22,179.6 um2
     - the base's width, height and area
   * - Cells
     - 45,535 synthesized, 51,300 placed, 7,475.9 um2
     - at most 100,000
   * - DRC, LVS, routing
     - 0 violations, M2 to M7
     - 

The framer inputs met their budget with 141.1 ps at SS. In run f000 the
base had 18.3 ps at 800 ps, so the closure target of the plan held with
room. Their port registers are clocked 7.8 to 12.7 ps after the mean at SS
in the clock check.

Hold at FF is the thinnest figure, +4.6 ps against the base's +5.8 ps, on
a scan input into the memory bus's first stage. The repair keeps a 5 ps
hold margin in the flow's timer, whose final stage read +7.0 ps on
``bus_clk``. Sign-off read 2.4 ps less.

Own checks on the same layout (``make fast-check-floorplan
fast-clock-report fast-scan-shift fast-xcheck fast-slvt-share``, the last
three with ``CHECK_STAGE=final``) all passed. They are given in the run
record Speed grade layout.

ECO script on the speed grade (e003)
------------------------------------

The ECO script was tried on the f002 database in a scratch worktree, with
the patched RTL synthesized at 800 ps. The first try stopped in the ECO
stage with ``FAIL: no chain found past u_ebuf.read_address[0]``: the
register's scan successor hung behind a repair buffer (``rebuffer5966``)
that also fed logic, which the stage's chain trace did not follow. Repair at
800 ps shares such buffers, and the base's did not. The stage now moves the
scan inputs behind such a buffer alone (commit b9afbb7), and the ECO
revision's DEF rebuilt byte-identical to release 1.1's.

The second try added 64 cells and removed 14 (12 swept, 2 registers),
rerouted with 0 router and antenna violations, and the flow's final stage
read +25.8 ps of setup at SS and +6.3 ps of hold at FF, with SLVT at 15.6%.
The scan shift passed through the ten chains (5,908 flops, chains 4, 5 and
6 at 609, 606 and 612) and the routed netlist was proved equal to the
patched RTL. This layout was not signed off, and make does not build it.
