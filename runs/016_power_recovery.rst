Power recovery of the speed grade
=================================

Release 1.2's speed grade drew 58.49 mW on the bench workload at SS, over the
56.85 mW that the fast limits' power goal allows (the base's energy per bit at
2,500 Mbit/s). These runs found where the power went and took it back in the
layout, with the frozen RTL, the base's die, pins and macros, and every other
fast limit. Estimates come from ``make fast-power-report`` (the plan's section
Power, Estimate); they read about 0.35 mW above sign-off on the same layout.
Timing figures are the flow's own unless marked as sign-off's.

Breakdown of release 1.2 (w000)
-------------------------------

``scripts/power_report.tcl`` on each stage's database of run f002:

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Logic
     - Repair buffers
     - SLVT cells
     - Cells resized by the stage's repair
   * - Placement
     - 54.92 mW
     - 11.75 mW
     - 1.72 mW
     - 3,719
     - 47,841 (37,262 in threshold voltage)
   * - Tree
     - 57.87 mW
     - 11.45 mW
     - 1.65 mW
     - 3,191
     - 8,673 (7,220)
   * - Global routes
     - 59.09 mW
     - 12.44 mW
     - 1.80 mW
     - 8,009
     - 20,114 (14,718)
   * - Final
     - 58.84 mW (sign-off 58.49)
     - 12.35 mW
     - 1.74 mW
     - 8,009
     -

On the global routes one endpoint (``u_skew.g_lane[2].held[0][6]``, the skew
FIR's first stage) missed by 8.9 ps, and the layout tool's repair, which
before detailed routing sizes every cell together for slack and area,
changed 20,114 cells and left +14.9 ps: 1.2 mW for 8.9 ps. The first stage's
launch registers (``u_align.q_out``) are clocked about 12 ps after the mean of
its capture registers in f002's final timing at SS. By class the excess over
the base scaled to 800 ps lay in the logic (+1.5 mW) and the repair buffers
(+0.4 mW).

Trials at global route (w001 to w005)
-------------------------------------

Each trial ran scratch copies of the tree and global-route scripts on f002's
own databases (the placement, or the tree for w001 and w002) and was judged at
global route by the estimate, before any recovery layout was routed. The
activity table for the power recovery is the one that ``make fast-power-report``
writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against f002
     - Estimate at global route
     - Setup, hold at FF (mod_clk, bus_clk)
     - SLVT
   * - f002
     - none
     - 59.09 mW
     - +14.9, +6.3 ps (the repairs' own final figures, both clocks; the
       stage's last report of f002 was overwritten by later runs)
     - 15.6%
   * - w001
     - setup repair of failing paths alone (25 cells changed)
     - 57.91 mW
     - +5.3, +6.4, +8.0 ps
     - 6.2%
   * - w002
     - w001 and power recovery on the routes (7,043 cells changed)
     - 57.32 mW
     - +4.5, +6.3, +7.3 ps
     - 2.8%
   * - w003
     - w002 and power recovery after the tree's repair
     - 57.18 mW
     - +1.4, +6.3, +8.1 ps
     - 2.2%
   * - w004
     - w002 with a placement margin of 40 ps in place of 80
     - 57.26 mW
     - +2.3, +6.7, +11.5 ps
     - 2.7%
   * - w005
     - w003 with the placement margin of 40 ps
     - 57.13 mW
     - +7.7, +7.2, +11.2 ps
     - 2.2%

w005 was also routed: 56.84 mW at the final stage, setup +3.5 ps in the
flow. On its routed database, read with its own extraction, a recovery after
detailed routing was tried too (``repair_timing -recover_power 100`` with the
options that skip sizing down, buffering, pin swaps and cell moves, with and
without ``-match_cell_footprint``): it saved 0.2 mW by the layout tool's own
report, but 2,968 of the 3,470 cells it changed took another size, not
another threshold voltage, so the routes would have had to be redone. A
recovery after detailed routing is not part of the flow. The placement margin gained 0.05 mW against w003, within the estimate's
noise, for a thinner final setup, and is not taken. The plan's section Power,
Recovery plan, takes the failing-only repair, the recovery after the tree
and on the routes, and the FIR launch ahead of capture, which addresses the
8.9 ps endpoint's cause.

First recovery layout (w006)
----------------------------

``make fast-layout`` with the three measures in ``flow/fast.tcl``. Before the
tree's repair the 64 ``u_align.q_out`` registers were clocked 25.4 ps after
the mean of the ``u_skew.g_lane*.held[0]`` registers (295.5 against 270.1 ps
at SS); each moved up one buffer, to 17.3 ps ahead (252.8 ps). The recovery
after the tree changed 14,836 cells, and the one on the routes 854.

The sign-off command's power and drop checks alone on this layout
(``--only power,ir``): 56.51 mW (estimate 56.88), 0.34 mW under the goal.
Flow timing at the final stage: setup +9.8 ps, hold +6.2 ps (mod_clk) and
+7.5 ps (bus_clk) at FF. The global routes had ended with two endpoints at
-5.5 ps after the hold buffers that followed the recovery; the stage now
repairs setup of failing paths once more after hold when it recovers power.

A further trial (w007) also cut the tree's setup repair to failing paths:
56.80 mW at the final stage for +5.0 ps of setup, 0.08 mW for 4 ps, not taken.

Whole sign-off of the recovered layout (w008)
---------------------------------------------

``make fast-layout`` at the flow with the second setup pass, then ``make
fast-sign-off-run``. Every check passed but two. The power goal passed at
56.504 mW (estimate 56.88), so the pending row had nothing left under it and
the goals check failed on the row itself; the record failed on the power and
on setup (+17.6 ps at SS against the recorded +34.5 ps), which the recovery
spent on purpose. Hold at FF read +4.47 ps on ``scan_in[8]`` into
``u_mbus.stage1[5]``, the endpoint of release 1.2, where the flow read
+7.5 ps: 3.0 ps apart, and 0.13 ps under release 1.2's +4.6 ps. The recovery
must not thin hold, so this layout is not the one taken.

Hold margin (w009)
------------------

A trial on the same placement with the flow's hold margin at 8 ps in place of
5 for the speed grade: 1,632 hold buffers in place of 1,596, 56.90 mW
estimated (+0.02 mW), flow setup +14.0 ps, hold at FF +8.4 ps (mod_clk) and
+9.7 ps (bus_clk). ``flow/fast.tcl`` takes the 8 ps margin.

Recovered layout (w010)
-----------------------

``make fast-layout`` at commit 33a9a77. The tree stage's recovery changed
14,836 cells (45.46 mW from 46.40 by the layout tool's own report, which
leaves out the stated macro power), the one on the routes gained nothing
more, and the failing-only repair on the routes changed 128 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - f002 (release 1.2)
     - w010
   * - Power on the workload at SS, sign-off
     - 58.49 mW
     - 56.53 mW (estimate 56.90)
   * - Estimate at placement, tree, global routes, final
     - 54.92, 57.87, 59.09, 58.84 mW
     - 54.92, 57.15, 57.21, 56.90 mW
   * - Macros, registers, clock tree (estimate)
     - 29.42, 10.66, 3.37 mW
     - 29.42, 10.45, 3.38 mW
   * - Logic, repair, port, hold buffers (estimate)
     - 12.35, 1.74, 0.94, 0.35 mW
     - 11.00, 1.33, 0.95, 0.38 mW
   * - Leakage outside the macros, SLVT's share of it (estimate)
     - 0.88, 0.71 mW
     - 0.33, 0.13 mW
   * - Cells placed (without fill and taps), SLVT
     - 51,300, 8,009 (15.6%)
     - 50,894, 1,079 (2.1%)
   * - Setup at SS, sign-off (flow)
     - +34.5 ps (+25.8)
     - +21.3 ps (+14.0)
   * - Hold at FF, sign-off (flow, mod_clk and bus_clk)
     - +4.6 ps (+6.3, +7.0)
     - +6.6 ps (+8.4, +9.7)
   * - Worst clock pin slew at SS, TT, FF (clock check)
     - 70.8, 48.5, 46.6 ps
     - 75.7, 57.2, 49.7 ps (moved ``u_align.q_out`` registers)

``make fast-sign-off-run`` on w010 passed every check but the record, which
held release 1.2's power (58.487 mW); run w011 wrote the new figures with
``--record`` (``signoff run signoff/anatase_mod_fast.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``).
The goals passed, power at 56.534 mW against 56.85, so the pending row was
removed. Worst setup at SS is in the FIR's own stages
(``u_skew.q_history[34]`` to ``u_skew.g_lane[0].held[4][11]``); the first
stage from ``u_align`` no longer holds the worst path. Hold at FF is
+6.6 ps on ``mbus_in[100]``, and the scan input of chain 8 that had set
release 1.2's figure now has more. Static drop 1.31% on VDD and 1.40% on VSS.
Port budgets, worst of each interface (setup at SS, hold at FF): framer
inputs +118.0 and +14.8 ps, ``s_axis_tready`` +104.6 and +57.3 ps, DAC bus
+239.0 and +52.7 ps, ``mbus_in`` +317.5 and +6.6 ps, ``mbus_out`` +279.3 and
+53.6 ps. Our own checks passed on the same layout: floorplan with the
outline equal to the base's (1,248 pins, 9 macros), clock check at SS, FF
and TT in both modes, scan shift, four-state, SLVT 2.12%. The check lines
are in ``runs/016_signoff.txt`` and the picture in ``runs/016_fast_final.png``.
Energy per bit: 56.53 mW at 2,500.0 Mbit/s is 22.61 pJ, against the base's
22.74 pJ.

ECO script on the recovered layout (e004)
-----------------------------------------

As e003 on release 1.2's grade, in a scratch build folder: the patched RTL
synthesized at 800 ps, the patch from it and the routed netlist of w010, and
the ECO stage on w010's database. 64 cells added (14 registers), 13 removed
(2 registers and 11 swept), 159 nets rerouted with 0 router and antenna
violations. Flow figures at the final stage: setup +15.2 ps at SS, hold
+7.4 ps (mod_clk) and +9.7 ps (bus_clk) at FF, SLVT 2.1% (1,079 of 50,945).
The clock check passed at SS, FF and TT in both modes, the scan shift passed
through all ten chains (5,908 flops; chains 4, 5 and 6 at 609, 607 and 611)
and the routed netlist was proved equal to the patched RTL. A first try on
the layout of w008 gave the same cell counts. The ECO revision of the speed
grade is not built by make and not signed off.
