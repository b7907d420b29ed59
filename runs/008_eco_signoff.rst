Whole sign-off of the ECO revision
==================================

``make eco-sign-off-run SIGNOFF_FLAGS=--record`` at commit caba549 (run s004)
ran the sign-off command with ``signoff/anatase_mod_eco.toml`` on the ECO
layout of run e001, unchanged, with the ECO testbench of commit 464c666. It
wrote the ECO's rows of ``runs/signoff.csv``. Its check lines are kept in
``runs/008_signoff.txt``, and its last line is::

    SIGNOFF PASS anatase_mod-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed ten items, with the note that ``frozen.except`` let 16
registers join or leave the clock tree. The goals passed: 68 cells added or
resized against 200, none moved against 500, the die area of the frozen
outline, throughput and latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (s002)
     - ECO (s004)
   * - Setup slack, func, SS
     - +28.6 ps
     - +22.9 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
     - +5.8 ps
   * - Setup slack, shift, SS
     - +5,618 ps
     - +5,618 ps
   * - Clock skew, latency (SS), slew (TT)
     - 39.8 ps, 242 ps, 23.9 ps
     - 39.9 ps, 242 ps, 23.9 ps
   * - Static IR drop (VDD, VSS)
     - 1.84%, 1.81%
     - 1.84%, 1.81%
   * - Power at SS on the workload
     - 51.2 mW
     - 51.2 mW
   * - Placed cells, utilization after routing
     - 50,318, 53.2%
     - 50,372, 53.2%
   * - Throughput, latency
     - 2,250.2 Mbit/s, 12 clocks
     - 2,250.2 Mbit/s, 12 clocks
   * - Coverage (lines, branches), mutants (all, control)
     - 100%, 100%, 29 of 30, 19 of 20
     - 100%, 100%, 29 of 30, 19 of 20
   * - DRC markers beyond a stock block's, LVS
     - 0, pass
     - 0, pass

The ECO's worst setup path runs from ``u_ebuf.read_active`` to
``u_ingest.words_held[8]`` (+22.9 ps, against +35.1 ps for that endpoint in
s002). The ECO's commit logic loads the output of ``read_active`` too, which
slows that path. The new registers themselves have at least +320 ps of setup
slack at SS, and at least +18 ps of hold at FF. The own checks passed on this
layout (see the record First ECO layout), and the equivalence check proved its
routed netlist equal to the patched RTL.

A review of the ECO after this run found one of its mutants observable,
although the verification note had called it equivalent, and three faults in
the documents. No fault of the RTL was found. The testbench gained the case
that catches the mutant, and the documents were corrected. The figures above
are from before that change.
