First ECO layout
================

The ECO revision was built at commit fca817b with ``make eco-layout`` (run
e001): synthesis of the patched RTL, the netlist patch against the routed
base netlist, and the ECO stage on the routed base database, followed by the
final stage, GDS and the clock check in ``build/eco/layout``. The sign-off
command then ran on it without the bench groups (``--only`` on every layout,
logic and timing check, out folder ``build/signoff/eco_quick``).

Patch
-----

Synthesis of the patched RTL gave 44,104 cells against 44,218 for the base,
and differed from the base well beyond the ECO, so gate names and structures
could not be matched one to one. The patch generator therefore simulates the
patched synthesis and the routed base netlist on the same random words, with
every register, macro output and input port as a named source and scan_en at
0. Two register inputs changed (``u_bank.read_select`` and
``u_config.table_command``). The comparator behind ``table_command`` is never
true on random words, so an input is also taken as changed when its cone
reaches a register that only one design has. Each changed cone is copied
from the patched synthesis down to nets whose word a routed net carries, and
words that stay constant over a block of the simulation never name a net.

.. list-table::
   :header-rows: 1

   * - Figure
     - e001
   * - Registers added, removed
     - 14, 2 (``swap_command``, ``swap_request``)
   * - Logic cells added
     - 54
   * - Cells swept from the routed design
     - 12
   * - Cells added, removed, resized, moved (sign-off)
     - 68, 14, 0, 0
   * - Nets rerouted (sign-off)
     - 190
   * - Fill cells taken out, fill cells put in
     - 113, 134
   * - Router violations, first and last pass
     - 52, 0
   * - Run time of the ECO stage
     - 7 s

The sign-off command counts no fill cell as added or removed. Each new cell
took the place of fill cells in a row within 15 um of its aim, the mean of
the nets that it joins, and every new cell landed within 6.7 um of it. The
cells sit by the ingest, buffer and configuration logic that feeds them,
west of the table rows. The whitespace kept in the bank select's fence took
none of them, because the only new cell that drives a bank register is the
read select's gate, whose other inputs lie to the north-west.

New registers took the clock leaf net and scan enable net of the nearest
register on the free-running ``mod_clk`` tree and were put into that
register's chain right after it. Chains 4, 5 and 6 now hold 608, 612 and 607
flops and the other ``mod_clk`` chains 605, twelve more in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (s002)
     - ECO (e001)
   * - Setup slack, func, SS
     - +28.6 ps
     - +22.9 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
     - +5.8 ps
   * - Setup slack at the ECO stage's global-route estimate, SS
     - 
     - +8.5 ps
   * - Cell area
     - 7,387.1 um2
     - 7,395.4 um2

The partial sign-off passed every check it ran but ``frozen`` and ``goals``.
``frozen`` failed on the clock tree, which gained the 14 registers and lost
two, as planned::

    FAIL  frozen       8 of 9 items passed, 116 s
            fail clock_tree: 16 changes: u_bank.swap_commit$_SDFF_PP0_ (added), ...

The configuration now lists those 16 registers under ``except`` with the
reason. ``goals`` could not compute the bench figures, since the bench groups
were left out. The ECO netlist was proved equal to the patched RTL by the
equivalence check (``make eco-eq``), and the own checks passed on the ECO
layout: floorplan, clock trees at SS, FF and TT, scan shift through the ten
chains, SLVT share (2.82%) and the four-state check after a patched copy of
its testbench. That check first failed on the ECO, as it should, because its
stimulus swapped banks with no frame start behind the swap request. The
unloaded bank stayed active and the samples stayed unknown.

Not run in that partial sign-off (q001): the ECO bench, coverage and
mutants, power, IR drop, DRC and LVS. A second partial run on the same layout
(q002) ran frozen (with the 16 registers listed), equiv, rtl, gatesim, power,
IR drop, DRC and LVS, and all eight passed.
