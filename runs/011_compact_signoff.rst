Compact sign-off
================

Run c002 is the compact derivative with five M8 pairs at a 20.7 um pitch
(commit cbd0514), built by ``make compact-layout`` and signed off by
``make compact-sign-off-run``. Everything else is as in run c001. A second
build of the same settings in a scratch folder gave a byte-identical DEF.

The grid change moved the placement, since the first stage whose inputs
changed was the power grid. At global route setup read -11.8 ps before the
repair (four endpoints) and +17.1 ps after it, against +13.0 ps in c001 and
+12.2 ps in the base, and the flow's final stage read +32.0 ps.

Sign-off
--------

Every check passed but the record, which had no rows for the derivative
yet. The same layout, rebuilt byte-identical at commit 449c3ff, was then
signed off again with ``--record`` (run c003), which passed every check and
wrote the derivative's rows into ``runs/signoff.csv``.

::

    PASS  ir           2 of 2 items passed, 775 s
    PASS  slack        36 of 36 items passed, 520 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL anatase_mod_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - c001
     - c002
     - Base (s006)
   * - Setup at SS, function mode
     - +22.8 ps
     - +40.6 ps
     - +28.6 ps
   * - Hold at FF, both modes
     - +7.6 ps
     - +7.4 ps
     - +5.8 ps
   * - Static drop, VDD
     - 2.22% (14.0 mV)
     - 1.89% (11.9 mV)
     - 1.84%
   * - Static drop, VSS
     - 2.38% (15.0 mV)
     - 1.69% (10.6 mV)
     - 1.81%
   * - Worst drop at
     - clock leaf by the north band
     - table macro ``u_shape_q.u_w0b1``
     - table macro ``u_shape_i.u_w0b1``
   * - Power on the workload, SS
     - 51.5 mW
     - 51.7 mW
     - 51.2 mW
   * - Placed cells, cell area
     - 50,303, 7,357 um2
     - 50,463, 7,379 um2
     - 50,318, 7,387 um2
   * - Routed utilization (sign-off)
     - 68.8%
     - 69.0%
     - 53.2%
   * - Wire length
     - 331,779 um
     - 333,547 um
     - 331,152 um
   * - Die area
     - 17,210.5 um2
     - 17,210.5 um2
     - 22,179.6 um2
   * - ``mbus_in`` hold buffers
     - 1,121
     - 1,026
     - 996

The worst drop is back at a table macro's supply pins, as in the base, and
the north strip that failed in c001 now reads no more than the middle of the
core. The port slacks of c002 are listed with the targets of the block.

Checks of our own
-----------------

On the c002 layout the floorplan check (utilization 64.99%, keep-outs, pin
sides, facing macros, ten chains, layers M2 to M7), the clock check at SS,
FF and TT in both modes, scan shift through every chain, the four-state
check and the SLVT share passed. The clock check's worst tree pin was the
output of the clock gate of table macro ``u_shape_q.u_w1b0``
(``u_shape_q.u_gate_w1b0.u_icg/GCLK``) at SS, 70.4 ps against the 80 ps
limit.

ECO on the compact layout
-------------------------

The bank-select fence keeps its size and its whitespace, so that the ECO
stage can be applied to this layout later. As a trial in a scratch folder (run
e002), the patch generator ran against the c002 routed netlist and the ECO
stage (``flow/eco.tcl``) on the c002 database with the compact settings. It added
68 cells and removed 16 (14 swept, 2 registers), placed the new registers
within 7.6 um of their aims in the ingest, buffer and configuration area as
in the base, and rerouted with 0 router and antenna violations in 6 s. The
flow's final stage read +32.0 ps of setup at SS and +7.3 ps of hold at FF,
as before the ECO. This layout was not signed off, and make does not build
it.

Not checked here
----------------

The routing-demand estimate was compared with the router on c001 only, and
the grid change of c002 moved the logic zones by less than one point. The
bench groups of the sign-off command judge the RTL and the netlist, which the
compact derivative shares with the base.
