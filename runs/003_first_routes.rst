First routes
============

The clock tree, post-tree repair, global and detailed routing, fill and the
GDS merge were added after placement closed. Two routes were run. r001 took
the placement of commit cec2329, whose placed WNS was -88.8 ps before repair,
to prove the stages on a placement that had not closed. r002 took the
placement of commit 77583fd (p010, +95.5 ps placed). Figures are from each
run's ``reports/6_final_timing.rpt`` (the flow's own timing, slow and fast
corners loaded one at a time) and, for r002, from a sign-off run of the
placement, macros, grid, routing, timing and deck groups on its final DEF and
GDS.

Clock trees and repair
----------------------

Before the post-tree repair of r002, hold at mod_clk was -32.9 ps at SS and
-24.9 ps at FF, and bus_clk hold -22.4 ps at SS. Repair added 1,166 hold
buffers after the tree and 184 after global routing. Most of them (1,014) sit
on the ``mbus_in`` stage 1 inputs, because the 500 ps input budget, counted from
the mean clock arrival with the 5% derate, leaves each bit about 20 ps short at
FF.

The nine SRAM clock pins were hung on the register tree after it was built.
The first tree with ICGx1 gates at the table macros gave about 300 ps of slew
into the 25 fF SRAM clock pin, so the eight table gates were moved to their
macros and sized up to ICGx5.

.. list-table::
   :header-rows: 1

   * - Clock, r002
     - Insertion at SS
     - Skew at SS
     - Port register offset
     - Clock slew at TT
   * - mod_clk
     - 229 to 256 ps
     - 26 ps
     - 12 ps (limit 44.4)
     - 25.5 ps (limit 60)
   * - bus_clk
     - 165 to 173 ps
     - 8 ps
     - 4.4 ps (limit 50)
     - 

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - mod_clk setup SS
     - mod_clk hold FF
     - bus_clk setup SS
     - bus_clk hold FF
   * - r001
     - +30.9 ps
     - +6.2 ps
     - +221.9 ps
     - +5.7 ps
   * - r002, flow
     - +32.9 ps
     - +6.5 ps
     - +223.3 ps
     - +5.6 ps
   * - r002, sign-off
     - +41.7 ps
     - +4.6 ps
     - 
     - 

Sign-off's figures cover both clocks together. Setup came out 9 ps better
than the flow's own report and hold 2 ps worse.

Routing
-------

Global routing ended with no overflow and detailed routing with no violation
after six iterations, in seconds. The router's own check reports nothing on
antennas, but ASAP7 has no antenna rules, so sign-off marks that check not
applicable. Sign-off's DRC read 47 of 231 windows and found only the rule
markers that stock blocks also show (25,081), and LVS passed.

Not run in these routes: power, IR drop, equivalence of the routed netlist,
the SDC checks and the logic group. The SRAM paths rest on typical-only views
with a 10% derate, so their margins are estimates.
