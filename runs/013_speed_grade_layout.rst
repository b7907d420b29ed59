Speed grade layout
==================

The speed grade is the frozen RTL synthesized and laid out for ``mod_clk``
at 800 ps. These runs took it from the base's figures at 800 ps to a routed
layout whose timing and static drop meet the fast limits. The path classes
come from ``scripts/path_classes.tcl``, the clock figures from ``make
fast-clock-report`` and the sign-off figures from the sign-off command.

Base at 800 ps (f000)
---------------------

Before any fast layout, the sign-off command timed the release 1.1 base
layout under the fast limits::

    signoff run signoff/anatase_mod_fast.toml -D def=build/layout/6_final.def \
        -D synth=build/synth/anatase_mod.v --only timing --out build/signoff/fast_base_timing

Setup at SS failed by 60.2 ps on ``u_align.q_out[17]`` to
``u_skew.g_lane[1].held[0][3]``, with 414 of 11,926 endpoints missing by
8.98 ns in all. Hold at FF was +5.8 ps, and every other timing check passed.
The path classes read on sign-off's own extraction equal the command's
figures: -60.2 ps into the FIR lanes, +18.3 ps at the framer inputs,
+74.6 ps at ``s_axis_tready`` and +196.8 ps on the DAC bus. The plan's
section Speed grade lists every class.

First fast layout as the early power and IR run (f001)
------------------------------------------------------

Synthesis at 800 ps gave 45,535 cells (base 44,218) with 51% LVT (base 38%),
and the scan-mapped netlist fills the frozen core to 50.56%. Placement with
the base's settings met timing with ideal clocks (+83.7 ps after the 80 ps
repair margin, SLVT 7.8%), with no overflow at global route.

The sign-off command's power check needs routed nets: run on the placed DEF
it stopped with "extraction found no routed net". The early run therefore
took the fast netlist through the base's layout settings to routing, and ran
the power, IR and timing groups of the sign-off command on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - f001
   * - Setup at SS, sign-off
     - +26.0 ps (``u_iqcomp`` matrix lane)
   * - Hold at FF, sign-off
     - +3.5 ps (``mbus_in[10]``)
   * - Power on the workload at SS
     - 57.5 mW (macros 29.4 mW)
   * - Static drop, VDD and VSS
     - 2.03% and 1.99%, at the centre of ``u_shape_i.u_w0b1``
   * - Static drop in the east zone
     - 1.08% and 1.17%
   * - SLVT share
     - 8.5% (4,371 of 51,586)

Timing passed every sign-off timing check at the first layout, so the three
attempts of the plan's fallback were not needed. The drop failed on VDD by
0.03 points. The worst eight points are all at table macros, and the four
macros whose centres lie about 9 um from an M7 pair drop 11.4 to 12.8 mV,
the other four 5.3 to 7.8 mV. The drop is set by the run along M6 to the
M7 pairs at 21.6 um, not by the new logic current in the east zone.

Grid trials (f002)
------------------

Both trials used the same netlist and settings apart from the M7 pitch, in
scratch folders, with the power and IR checks of the sign-off command.

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - VDD
     - VSS
     - Power
     - SLVT
     - Setup SS, flow
     - Hold FF, flow
   * - 21.6 um (f001)
     - 2.03%
     - 1.99%
     - 57.5 mW
     - 8.5%
     - +19.0 ps
     - +6.9 ps
   * - 10.8 um (f002)
     - 1.32%
     - 1.40%
     - 58.5 mW
     - 15.6%
     - +25.8 ps
     - +6.3 ps
   * - 7.2 um
     - 1.13%
     - 1.17%
     - 60.0 mW
     - 25.3%
     - +27.6 ps
     - +5.8 ps

The 10.8 um pitch went into ``flow/fast.tcl`` and rebuilt a DEF
byte-identical to the trial's (run f002 in ``build/fast/layout``).

The SLVT share rose with the M7 straps although placement and the tree
were alike (6.1 to 6.7% after the tree in all three). In f002 one endpoint
missed by 8.9 ps at global route before repair, against +1.9 ps in f001,
and the repair after global routing then resized about 20,000 cells
together, many of them into SLVT. The 7.2 um trial went to 25.3%, near the
28% limit. We kept the share as it came (15.6%, within the limit) and did
not tune the repair to lower it.

f002 in figures
---------------

.. list-table::
   :header-rows: 1

   * - Path class, setup at SS, flow
     - Base at 800 ps (f000)
     - f002
   * - Skew FIR, from ``u_align`` into the lanes
     - -60.2 ps
     - +27.9 ps
   * - Skew FIR, its own registers into the lanes
     - -58.6 ps
     - +26.4 ps
   * - Skew FIR out to the matrix
     - -34.1 ps
     - +45.5 ps
   * - Gain-phase matrix
     - -44.3 ps
     - +44.3 ps
   * - Window sums and carry
     - +37.9 ps
     - +91.9 ps
   * - Framer inputs
     - +18.3 ps
     - +139.3 ps
   * - ``s_axis_tready``
     - +74.6 ps
     - +183.8 ps
   * - DAC bus
     - +196.8 ps
     - +235.2 ps

The ``mod_clk`` tree has 37.7 ps of skew at SS (base 40.1 ps) and 1,188
buffers. The framer input registers are clocked 7.8 to 12.7 ps after the
mean at SS and -1.4 to +4.4 ps at FF, and the DAC registers 9.9 to 6.3 ps
before it. The worst tree slew is 70.8 ps at SS, 48.5 ps at TT and 46.6 ps
at FF, at table gates, within 80, 60 and 60 ps. Global routing found no
overflow. The congestion map (``runs/013_fast_congestion.png``) peaks at
91.7% at (177.8, 45.6) um in the east zone, with 120 of 56,776 gcells above
80%. Over the table rows the router uses 45% of M7 (the bus and the new
straps), and the window channels 48 to 53%.

Own checks on f002: the floorplan check passed and found all 1,248 pins and
nine macros equal to the base's listing, the scan shift passed through the
ten chains (605 flops on each ``mod_clk`` chain), the four-state check
found no unknown control output, and the SLVT share is 15.61%.

The floorplan check's comparison was seen failing on a bad input. Given a
copy of the base's listing with ``mbus_in[7]`` moved by 216 database units
(``make fast-check-floorplan BASE_OUTLINE=...``), it printed::

    MISS: pin mbus_in[7] is M5 28032 0 28056 500, reference M5 28248 0 28272 500
    outline: 1 differences from the reference .../outline_moved.txt
    FLOORPLAN CHECK FAILED: 1 misses

and make stopped with an error. Run by hand against the compact layout's
database, it failed with 723 differences (the die, five macros and 717
pins).
