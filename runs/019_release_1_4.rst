Release 1.4
===========

Release 1.4 is commit ef0363b. It adds 285 spare cells and 32 tie cells to the
base and a third revision of it, ``metal``, that builds the ECO revision's
patched RTL from those spares and new wires alone on the base's routed
database (run record ``018_spare_cells.rst``). The ECO revision is rebuilt on
the new base; the compact derivative and the speed grade are unchanged. It was
checked from a fresh clone of that commit beside the locked limits, with an
empty build folder and an empty HOME, by one run of
``make signoff SIGNOFF_FLAGS=--release`` (run s011). The run synthesized the
frozen RTL at both periods and the patched RTL, simulated the speed grade's
netlist for the workload's activity, built the base, ECO, metal, compact and
speed grade layouts to GDS, ran the sign-off command with its release bars on
each of the five and then our own checks on each. It took 165 minutes
40 seconds on four threads (eight in detailed routing); the five sign-off runs
took 21 to 25 minutes each. The check lines of all five are kept in
``runs/019_signoff.txt``, and its last lines are::

    SIGNOFF PASS anatase_mod-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 34 steps passed

The five reports give ``"release": true``. The record check passed 19 of 19
figures for the base, 20 of 20 for the ECO revision, 19 of 19 for the metal
revision (all three recorded by runs b004, e006 and m005), and 19 of 19 for
the compact derivative and the speed grade. The lock check found the locked
files equal to the project's copies (3 of 3 for the base, the compact
derivative and the speed grade, 2 of 2 for the ECO and metal revisions, which
include the base's limits). The frozen check passed 10 of 10 items on the ECO
and metal revisions, and the goals passed on all five: 6 of 6 on the ECO
revision and 7 of 7 on the metal revision, whose goals are zero cells added,
resized and moved. No pending row stands.

The DEFs were byte-identical to those of the runs that signed the layouts off
(SHA-256 prefixes): base 9aa72156 (b004), ECO e549b8d5 (e006), metal
6423d341 (m005), compact 1b73473f (s010) and speed grade de985daa (s010).
The release commit holds one code commit after the layouts' runs, 5ba7039,
which made the ECO and metal stages share one procedure for a new cell's aim;
the identical DEFs show that it changed no result.

Our 29 own steps passed: five floorplan checks, 30 clock checks (SS, TT and
FF in both modes on each layout), five scan shifts through all ten chains,
ten four-state runs (RTL and netlist of each layout), five SLVT shares, the
ECO's and the metal revision's equivalence (both EQUIVALENT), and two spare
checks. The base's spare check found every spare present, tied, unloaded and
fixed; the metal revision's listed 90 spares in use (14 SDFHx1, 9 INVx1,
24 NAND2x1, 24 NOR2x1, 10 OAI22x1, 9 XNOR2x1).

.. list-table::
   :header-rows: 1

   * - Figure, s011
     - Base
     - ECO
     - Metal
     - Compact
     - Speed grade
   * - Period of ``mod_clk``
     - 888.8 ps
     - 888.8 ps
     - 888.8 ps
     - 888.8 ps
     - 800 ps
   * - Setup slack, func, SS
     - +33.6 ps
     - +27.4 ps
     - +31.5 ps
     - +40.6 ps
     - +21.3 ps
   * - Hold slack, func and shift, FF
     - +5.4 ps
     - +5.4 ps
     - +5.4 ps
     - +7.4 ps
     - +6.6 ps
   * - Static IR drop, VDD and VSS
     - 1.84%, 1.81%
     - 1.84%, 1.81%
     - 1.84%, 1.81%
     - 1.89%, 1.69%
     - 1.31%, 1.40%
   * - Power at SS on the workload
     - 51.32 mW
     - 51.35 mW
     - 51.34 mW
     - 51.72 mW
     - 56.53 mW (goal at most 56.85)
   * - Energy per bit
     - 22.81 pJ
     - 22.82 pJ
     - 22.81 pJ
     - 22.98 pJ
     - 22.61 pJ
   * - Placed cells
     - 50,592
     - 50,646
     - 50,592
     - 50,463
     - 50,894
   * - Cells added, resized, moved against the base
     - 
     - 68, 0, 0
     - 0, 0, 0
     - 
     - 
   * - Nets rerouted against the base
     - 
     - 188
     - 167
     - 
     - 
   * - ``mod_clk`` chain lengths
     - 607, 607, 608, 607, 614, 627, 605, 607
     - 607, 607, 608, 607, 617, 634, 607, 607
     - as the base
     - 605 each
     - 605 each
   * - SLVT share
     - 3.37%
     - 3.37%
     - 3.37%
     - 6.53%
     - 2.12%
   * - Throughput
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,500.0 Mbit/s

``make handoff HANDOFF_RUN=s011`` in the same clone then wrote the five
hand-off folders with their manifests. The ECO and metal revisions' abstract
LEFs are byte-identical to the base's.

CI (``.ci/run``) passed at the same commit from another fresh clone with an
empty HOME in 15 minutes 11 seconds, with 19 steps, before this run, and
again at dcd95bb (this record's first commit, documents only) in 16 minutes
24 seconds.

Not run: the ECO bench in four states and at gate level outside the sign-off
command's own gate-level check, the ECO and metal stages on the compact and
speed grade layouts, our power estimate in the release run (it is not a
sign-off step; it was run afterwards in the same clone for the base and the
ECO revision, for the integration notes), and any fault of our own under
``[[fault]]``.

An earlier release run of 711c66f, in a clone that was not beside the locked
limits (so its lock check did not apply), passed the base, ECO and metal
revisions with the same DEFs. It was cut off by the end of its session while
it signed off the compact derivative, and its log was lost with the machine's
build folder, so it is not counted here and has no row in ``runs.csv``.
