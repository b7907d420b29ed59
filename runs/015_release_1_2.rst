Release 1.2
===========

Release 1.2 is commit 65a8ad7. It adds the speed grade at 1.25 GHz to the
base, the ECO revision and the compact derivative of release 1.1, derives
the clock trees' slew targets in the plan, compares the speed grade's
outline, pins and macros with the base's in the floorplan check, and folds
the region report and the sign-off steps. It was checked from a fresh clone
of that commit, with an empty build folder and an empty HOME, by one run of
``make signoff SIGNOFF_FLAGS=--release`` (run s009). The run synthesized the
frozen RTL at both periods, built the base layout to GDS, applied the ECO to
the base's routed database, built the compact and the speed grade layouts
to GDS, ran the sign-off command with its release bars on each of the four
and then our own checks on each. It took 85 minutes 41 seconds on four
threads (eight in detailed routing), while CI ran beside it for 13 of them.
The check lines of all four are kept in ``runs/015_signoff.txt``, and its
last lines are::

    SIGNOFF PASS anatase_mod-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 25 steps passed

The four reports give ``"release": true``. The record check passed 19 of 19
figures for the base, 20 of 20 for the ECO, 19 of 19 for the compact
derivative and 19 of 19 for the speed grade. The lock check found the four
locked files equal to the project's copies. The base, ECO and compact DEFs
were byte-identical to those of release run s008, and the speed grade's to
that of run f002. The own steps passed on all four layouts: four floorplan
checks (the speed grade's with 1,248 pins and nine macros equal to the
base's), 24 clock checks (SS, FF and TT in both modes, 80 ps at SS, 60 ps at
TT and FF), four scan shifts, eight four-state runs, four SLVT shares and the
ECO's equivalence.

.. list-table::
   :header-rows: 1

   * - Figure, s009
     - Base
     - ECO
     - Compact
     - Speed grade
   * - Period of ``mod_clk``
     - 888.8 ps
     - 888.8 ps
     - 888.8 ps
     - 800 ps
   * - Setup slack, func, SS
     - +28.6 ps
     - +22.9 ps
     - +40.6 ps
     - +34.5 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
     - +5.8 ps
     - +7.4 ps
     - +4.6 ps
   * - Static IR drop, worst rail
     - 1.84%
     - 1.84%
     - 1.89%
     - 1.40%
   * - Power at SS on the workload
     - 51.2 mW
     - 51.2 mW
     - 51.7 mW
     - 58.5 mW
   * - Placed cells
     - 50,318
     - 50,372
     - 50,463
     - 51,300
   * - Die area
     - 22,179.6 um2
     - 22,179.6 um2
     - 17,210.5 um2
     - 22,179.6 um2
   * - SLVT share
     - 2.83%
     - 2.82%
     - 6.53%
     - 15.61%
   * - Throughput
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,500.0 Mbit/s
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The speed grade's first layout met timing, so no register stage was added to
the frozen RTL. Its 58.49 mW on the workload at SS was not yet held to a goal,
since the fast limits gained their power goal only in release 1.3.

``make handoff HANDOFF_RUN=s009`` in the same clone then wrote the four
hand-off folders with their manifests. The speed grade's manifest states
its ``mod_clk`` period of 800 ps, which its stand-alone SDCs were checked
to hold.

CI (``.ci/run``) passed at the same commit from another fresh clone with an
empty HOME in 12 minutes 39 seconds, its 17 steps including the speed
grade's synthesis and placement (33 s), the equivalence of its placed
netlist (10 s), its early sign-off (81 s) and its floorplan check against
the base's outline (6 s).

Not run: the ECO bench in four states and at gate level outside the sign-off
command's own gate-level check, the ECO script on the compact and speed grade
layouts beyond the trials of runs e002 and e003, and any fault of our own
under ``[[fault]]``.
