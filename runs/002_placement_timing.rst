Placement timing
================

Runs p005 to p010 close setup at placement on both clocks. They were read as
the first placements were, at SS with ideal clocks, with scan flops swapped in
and the chains stitched. Cell area is the placed standard-cell area without
taps. The summary and the five worst ``mod_clk`` paths of p010 are kept in
``runs/002_place_summary.rpt`` and ``runs/002_place_paths.rpt``, and its
placement in ``runs/002_place.png``.

Failing paths
-------------

With the scan enable pairs cut, the committed RTL and flow placed at -33.7 ps
(p005). All 13 failing ends were in the first stage of the skew FIR, from a
Booth digit or a Q sample into the held carry-save rows::

    u_skew.digits[128]/QN                    62.7
    rebuffer972/Y (BUFx6f, fan-out 39)      106.5
    rebuffer969/Y (INVx3, fan-out 31)       158.4
    ... select, then 12 XOR, majority and AO cells
    u_skew.g_lane[3].held[0][15]/D          858.8   slack -33.7

Each digit bit drives 68 select gates and each sample bit up to 48, so 100 to
160 ps pass before the first select, and six carry-save levels follow it. In
p004 the FIR's second stage and the Q window sum had failed too. The second
stage held three carry-save levels and the whole final adder, while the third
held only the saturation. The window sum ran through a 17-bit ripple adder,
from a partial register in one window channel to the sum register beyond the
other, and then through the overflow select::

    u_shape_q.partial[1][32]/QN              40.7
    rebuffer1517/Y (BUFx2, 10 fF)            98.1
    ... 16 carry cells (MAJ, AOI21, OAI21)
    _79243_/Y (OA211x2, fan-out 19)         801.9
    u_shape_q.window_sum[46]/D              883.8   slack -68.8

RTL
---

No cycle count at the ports and no edge of the latency table in the interface
note moved.

* Skew FIR: stage 1 keeps five carry-save levels instead of six, so it holds 8
  rows instead of 6. Stage 2 takes the other four levels and registers the two
  last rows above bit 10 with the carry out of bits 9 to 0. Stage 3 holds the
  21-bit final adder and the saturation.
* Gain-phase matrix: stage 2 registers the two last rows above bit 14 and the
  low carry, and stage 3 adds and saturates into the DAC port registers.
* Window sum: registered at 17 bits and saturated on its way to the integer
  delay stage, which takes the overflow select (about 170 ps in p004) off the
  path between the channels.

This adds 472 registers (5,896 against 5,424) and gives 44,218 cells and
6,828 um2 after the scan swap, against 43,655 cells and 6,650 um2. The outline
at 50% grows to a core of 204.2 x 102.1 um. With repair_design alone WNS rose
to -3.4 ps (p006). In p006 the window sums were an unpacked array, and synthesis
warned that the cells give x on ``u_shape_i.total[3]`` while the reset
synchronizer is still unknown. The packed form used from p009 on gives no
warning.

Repair
------

The placement stage now runs ``repair_timing -setup`` after ``repair_design``,
with the margin ``place_setup_margin``. It rebuilds the buffer trees of the
digit and sample fan-outs and sizes the rest, mostly down and to RVT, so that
cell area and the SLVT share both fell. A margin of 80 ps cost 0.15% of cell
area over 40 ps (p007, p008). The clock tree and the routes are not built yet,
so we keep 80 ps, 9% of the period, until they give figures.

p009 failed the floorplan check. Chain 1 stopped after ``u_align.q_out[29]``,
because repair had sized the inverter behind it to CKINVDCx16, a master that
the chain trace does not follow. CKINVDC cells are now barred from the layout,
since they belong in the clock tree (p010).

.. list-table::
   :header-rows: 1

   * - Run
     - mod_clk WNS
     - mod_clk TNS
     - bus_clk WNS
     - Cell area
     - SLVT
   * - p005, as committed
     - -33.7 ps
     - -115.9 ps
     - 306.9 ps
     - 6,948 um2
     - 4.7%
   * - p006, RTL
     - -3.4 ps
     - -3.4 ps
     - 290.1 ps
     - 7,221 um2
     - 7.5%
   * - p010, RTL and repair
     - 95.5 ps
     - 0
     - 283.1 ps
     - 7,172 um2
     - 5.7%

In p010 the worst ``mod_clk`` paths are the FIR's first stage (95.5 ps) and the
matrix's first stage (97.5 ps). The worst ``bus_clk`` paths end at the
``mbus_out`` ports. Global routing showed no overflow.

Checked and unchecked
---------------------

On p010 the ten testbench runs passed in simulation and in four states,
the equivalence check proved the placed netlist equal to the RTL, the
floorplan check passed, and the early sign-off run passed. Repair swapped pins
on 39 cells, and the proof still took seconds. Not checked: hold, which needs
the clock tree and the fast corner, setup in shift mode, and anything after
placement.
