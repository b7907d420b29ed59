Whole sign-off of the base revision
===================================

``make signoff SIGNOFF_FLAGS=--record`` at commit fbe83e7 (run s002) rebuilt
the layout with the grid fix of run r003 (Static drop) and ran the sign-off
command on the final DEF and GDS, both modes, SS, TT and FF. Its last line
(``runs/005_signoff.txt``)::

    SIGNOFF PASS anatase_mod-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable means: nothing is frozen in the base revision, ASAP7 has no
antenna rules, no view is listed for rebuilding, the block has no hardened
partition, no fault of our own is listed, and this run wrote the record
(``runs/signoff.csv``) instead of comparing it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +28.6 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
   * - Setup slack, shift, SS
     - +5,618 ps
   * - Clock skew, latency (SS)
     - 39.8 ps, 242 ps
   * - Port-register offset from the mean arrival
     - 18.3 ps
   * - Clock slew at TT
     - 23.9 ps
   * - Static IR drop (VDD, VSS)
     - 1.84%, 1.81%
   * - Power at SS on the workload
     - 51.2 mW (26.5 mW in the macros)
   * - Utilization of the core after routing
     - 53.2%
   * - Placed cells (no fill, decap or tap)
     - 50,318
   * - Router violations, DRC markers beyond a stock block's
     - 0, 0
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20

The own checks that ``make signoff`` runs after the command passed for the
floorplan, the clock trees at SS, FF and TT and the SLVT share (2.83%), and
failed for the scan shift and the four-state check of the netlist. Both
stopped on ``ICGx5_ASAP7_75t_L``, the upsized table clock gate, for want of a
model, because the cell models come from the Liberty, which gives the clock
gate no function. The model of the gate is now copied for every size and
flavour (commit b0e61c4), and on the same layout all ten chains shifted 256
bits with no error and no control output was unknown after reset.

The routed picture is ``runs/005_final.png`` and the global router's gcell
usage ``runs/005_congestion.png``. The usage averages 44.6% on M2 to M7, and
88 of 56,776 gcells are above 80%, the densest in the band between the two
table rows and in the FIR east of it. The M5 straps show as stripes, because
the router counts them as used tracks.

The SRAM paths rest on typical-only views with a 10% derate, and the macro
power on the figures that the specification gives, so those margins are
estimates.
