Spare cells and the metal-only revision
=======================================

The base now carries 285 spare cells and 32 tie cells, and a third revision of
it, ``metal``, builds the ECO revision's patched RTL from those spares and new
wires alone on the base's routed database. The plan's section Spare cells and
the metal-only ECO gives the method. The runs below decided it, in order.

Trial
-----

Before the full build we put spares into a scratch copy of the base layout
(run t001: 294 spares of the first mix, 38 registers, routed in
``build/spare``) and ran the sign-off checks that judge unused spares, with
``signoff run --only`` on a scratch copy of the base configuration pointing at
that layout:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  crossings    3 of 3 items passed, 69 s
   PASS  rtl          6 of 6 items passed, 81 s

Run t002 made a small metal change on it: two spare inverters of the ingest
group in front of one register's D input, rerouted by a scratch script. The
frozen check with ``base_layers`` (ports, pins, pin order, outline, clock tree,
V7 to M9) passed 10 of 10 items with 0 cells added, removed, resized or moved
and 4 nets rerouted, and equiv and structure passed. No sign-off check
rejected unused spares or a metal-only change, so the spares went into the
base revision itself and no separate spare layout or pending row was needed.

Spare mix
---------

The patched RTL synthesized onto the spare masters alone (63,870 cells, all of
them spare masters, clock gates or macros) gave a cone of 90 cells through the
ECO patch generator: 14 registers, 24 NAND2, 24 NOR2, 10 OAI22, 9 INV and
9 XNOR2. The count is the same against the placed and the routed base
netlist. ``scripts/spare_count`` holds every master to twice its cone count;
it failed on the first mix (NAND2 44, NOR2 44 and XNOR2 8 against 48, 48 and
18) and passes on the final one.

Base with spares
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Outcome
   * - b001
     - final mix, four groups and a 12-point grid
     - repair buffered the buffer group's tie-low net (about 200 pins) with
       four BUFx3 for slew, and the spare check failed on 61 spares off
       their tie net. The tie nets are now held against repair.
   * - b002
     - tie nets held
     - spare check passed. Moving spare registers back to their
       predecessors' leaves left one leaf buffer without sinks, which the
       ECO patch then swept as dead logic, and the patch also swept a hold
       buffer that fed a removed register's scan input (run m001).
   * - b003
     - empty leaf buffers removed after the moves; the ECO patch keeps a
       buffer into a removed register's scan input as the bridge's source
     - whole sign-off with ``--record``: SIGNOFF PASS, setup +47.7 ps,
       hold +2.0 ps (``s_axis_tdata[30]``). Our clock check failed at TT:
       60.4 ps at ``u_shape_i.u_gate_w1b1.u_icg/CLK`` against 60 ps.
   * - b004
     - a table gate's hook stops below a trunk whose estimated slew passes
       80 ps (base only)
     - whole sign-off with ``--record``: SIGNOFF PASS, setup +33.6 ps, hold
       +5.4 ps (``mbus_in[362]``). Clock check 72.9, 58.0 and 51.9 ps at SS,
       TT and FF. Spare check, scan shift and floorplan check passed.

The picture ``018_spare_groups.png`` shows the groups (ingest red, buffer
blue, config green, bank orange, grid purple).

.. list-table:: Base before and after the spares (sign-off figures)
   :header-rows: 1

   * - 
     - Release 1.3 (s010)
     - With spares (b004)
   * - Placed cells
     - 50,318
     - 50,592
   * - Cell area
     - 7,387.1 um2
     - 7,407.6 um2
   * - Power on the workload at SS
     - 51.18 mW
     - 51.32 mW
   * - Clock, sequential, combinational
     - 3.03, 9.52, 12.09 mW
     - 3.11, 9.58, 12.08 mW
   * - Macros, leakage
     - 26.54, 1.45 mW
     - 26.54, 1.48 mW
   * - Setup at SS, hold at FF
     - +28.6 ps, +5.8 ps
     - +33.6 ps, +5.4 ps
   * - Framer inputs, setup / hold
     - +107.1 / +17.6 ps
     - +160.0 / +7.1 ps
   * - ``mod_clk`` sinks
     - 4,848
     - 4,890
   * - ``mod_clk`` chain lengths
     - 605 each
     - 607, 607, 608, 607, 614, 627, 605, 607
   * - Clock slew SS / TT / FF (own check)
     - 70.7 / 58.3 / 54.6 ps
     - 72.9 / 58.0 / 51.9 ps
   * - Static IR drop
     - 1.84%
     - 1.84%
   * - Wire length
     - 331,152 um
     - 328,316 um

ECO revision on the new base
----------------------------

The all-layer ECO stage ran unchanged in method on each new base. On b003
(run e005) the whole sign-off passed every check but the record, whose setup
figure had moved from +22.9 to +47.8 ps. Run e006 on b004 is below.

Metal revision
--------------

Run m001 on b002 routed clean but failed the spare check: the swept hold
buffer's input had gone to a tie net, which cut chain 5 behind
``spare_buffer_5``. Run m002 on b003 passed the spare check, scan shift and
floorplan check. Our own equivalence check was inconclusive on it, because
the new registers keep their spares' instance names and the checker found no
partner for them. It now runs on a copy of the netlist that takes the register
names from the metal stage's list of spares used, and passes. The sign-off
command's equiv and rtl checks passed on the netlist itself.

Hold repair with spares was tried twice in a scratch folder on the b003
database: with a 20 ps margin (run m003) one spare delay cell went in front of
``spare_config_5/D`` and its hold rose from 14.6 to 26.9 ps; with 200 ps (run
m004) the stage ran out of spare delay cells and buffers after 36 and failed.
At the base's 5 ps margin no endpoint needed one.

Each metal layout was judged on its global routes before detailed routing:
the stage times the changed endpoints there (setup at SS, hold at FF) and
stops on an endpoint under the hold margin. The incremental global route
prints no congestion figures, so routability was judged by the detailed
router's count alone (0 violations in every metal run). The spare placement was judged on the placed base, with the spare
check and the map, before the tree.

Run m005 on b004 is the metal revision of this release. Its sign-off with
``--record`` gave SIGNOFF PASS (excerpt ``018_signoff.txt``), and every frozen
item (ports, pins, pin order, outline, clock tree, base layers, V7, M8, V8,
M9) read 0 changes. Our own checks passed: clock check at SS, TT and FF in
both modes, scan shift through all ten chains (lengths as the base's),
four-state, floorplan, SLVT 3.37% and equivalence. The picture is
``018_metal_final.png``.

.. list-table:: Spares used by master (``make metal-spare-check``)
   :header-rows: 1

   * - Master
     - In the base
     - Used
   * - SDFHx1
     - 42
     - 14
   * - INVx1
     - 32
     - 9
   * - NAND2x1
     - 62
     - 24
   * - NOR2x1
     - 62
     - 24
   * - OAI22x1
     - 21
     - 10
   * - XNOR2x1
     - 20
     - 9
   * - AOI22x1, BUFx2, HB1xp67
     - 10, 8, 28
     - 0

The buffer group gave 44 spares, the ingest group 24, the config group 22,
and the bank group and the grid none. The two registers of the old swap
pipeline stay with D on a tie net, and 12 cells left without a load keep their
places with their inputs on tie nets.

``018_metal_changes.txt`` (``make metal-changes``) lists every net whose
wiring differs from the base's, with its length before and after. The 76 new
nets take 557.3 um, the longest 40.2 um. The stage released 165 nets, and the
router moved two neighbours besides (``_04742_`` and ``_33305_``), 167 in all,
as sign-off's ``nets_rerouted`` reads. The masks that change:

.. code-block:: text

   metal layers changed: M2 (167 nets), M3 (166 nets), M4 (118 nets), M5 (69 nets), M6 (34 nets), M7 (12 nets)
   vias changed: VIA12 (167 nets), VIA23 (166 nets), VIA34 (118 nets), VIA45 (69 nets), VIA56 (34 nets), VIA67 (12 nets)

.. list-table:: Timing before and after the metal change (sign-off, SS setup and FF hold)
   :header-rows: 1

   * - 
     - Base (b004)
     - Metal (m005)
     - ECO (e006)
   * - Setup, function mode
     - +33.6 ps
     - +31.5 ps
     - +27.4 ps
   * - Hold, both modes
     - +5.4 ps
     - +5.4 ps
     - +5.4 ps
   * - Changed endpoints, setup / hold (flow, global route)
     - 
     - +174.0 / +14.7 ps
     - 
   * - Power on the workload
     - 51.32 mW
     - 51.34 mW
     - 51.35 mW
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 68, 14, 0, 0
   * - Nets rerouted
     - 
     - 167
     - 188

What failed or was left out
---------------------------

* The detailed router moved neighbouring nets besides those that the stage
  released: two in run m005, five in run m002. We did not hold the other
  wires as special nets, so a little more metal changes than the change
  needs.
* The ingest group's 12 NAND2 spares were all taken, and the rest of the
  cone's NAND2 cells near the ingest registers took spares of the buffer and
  config groups, up to 21.3 um from their aims (``spare_config_13``). Timing
  met. A later change there
  has fewer NAND2 spares nearby than the plan's rule of twice the share.
* Our own equivalence check of the metal revision pairs registers by the
  names that the metal stage reports, not by the netlist's own names.
* Hold at the framer inputs fell from +17.6 to +7.1 ps; the worst hold of the
  block is +5.4 ps at ``mbus_in[362]`` as before (+5.8 ps). In run b003 it
  read +2.0 ps at ``s_axis_tdata[30]``, where the flow read +10.2 ps, so the
  flow's hold margin of 5 ps did not cover that difference there.
