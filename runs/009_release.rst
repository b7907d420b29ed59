Release 1.0
===========

Release 1.0 is commit 56ed8c7. It was checked from a fresh clone of that
commit, with an empty build folder and an empty HOME, by one run of ``make
signoff SIGNOFF_FLAGS=--release`` (run s006). The run synthesized the frozen
RTL, built the base layout to GDS, applied the ECO to the base's routed
database, ran the sign-off command with its release bars on each revision and
then our own checks on each. It took 39 minutes 54 seconds on four threads
(eight in detailed routing). The check lines of both revisions are kept in
``runs/009_signoff.txt``, and its last lines are::

    SIGNOFF PASS anatase_mod-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 13 steps passed

Both reports give ``"release": true``. The record check compared the run with
``runs/signoff.csv`` and passed 19 of 19 figures for the base and 20 of 20 for
the ECO. The lock check found the locked limits equal to the project's copy.
The ECO's equivalence check proved its routed netlist equal to the patched
RTL, and the own checks passed on both layouts (floorplan, clock trees at SS,
FF and TT, scan shift through the ten chains, four-state control outputs,
SLVT share).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (s006)
     - ECO (s006)
   * - Setup slack, func, SS
     - +28.6 ps
     - +22.9 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
     - +5.8 ps
   * - Static IR drop, worst rail
     - 1.84%
     - 1.84%
   * - Power at SS on the workload
     - 51.2 mW
     - 51.2 mW
   * - Placed cells
     - 50,318
     - 50,372
   * - Clock slew at TT
     - 23.9 ps
     - 23.9 ps
   * - Throughput
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ECO cells added, resized, moved
     - 
     - 68, 0, 0

These are the figures of s002 and s004, which the README gives. ``make
handoff HANDOFF_RUN=s006`` in the same clone then wrote both hand-off folders
with their manifests, which name the commit and a clean working tree.

CI (``.ci/run``) passed at the same commit from another fresh clone with an
empty HOME in 7 minutes 12 seconds, its nine steps including the ECO bench
with coverage and mutants and the equivalence of the synthesized ECO netlist.

An earlier run of the same command, s005 at commit c661fe0, passed in the
same way (40 minutes 11 seconds, the same figures). The commits between the
two only gave the base routing stage and the ECO stage one shared
detailed-route check and the stages one shared instance centre, so the
release was checked again on the final flow.

Not run: the ECO bench in four states and at gate level outside the sign-off
command's own gate-level check, and any fault of our own under ``[[fault]]``.

After the release, commit 8bddfd9 changed the ECO stage's rule for the
buffers that follow a register on its scan chain (only scan inputs and scan
outputs may lie past them) and tidied the stage and the ECO make rules. A
rebuild from scratch in the working folder gave base and ECO DEFs and an ECO
patch byte-identical to those of s006, and the ECO's floorplan, scan-shift,
four-state and SLVT checks, its equivalence check, the eco_reset run and the
model test passed. The sign-off command was not run again on that commit.
