Release 1.1
===========

Release 1.1 is commit da03635. It adds the compact derivative to the two
revisions of release 1.0, the clock check at every clock-tree pin at each
corner and in both modes, and the stand-alone SDCs of the hand-off folders.
It was checked from a fresh clone of that commit, with an empty build folder
and an empty HOME, by one run of ``make signoff SIGNOFF_FLAGS=--release``
(run s008). The run synthesized the frozen RTL, built the base layout to GDS,
applied the ECO to the base's routed database, built the compact layout to
GDS, ran the sign-off command with its release bars on each of the three and
then our own checks on each. It took 72 minutes 34 seconds on four threads
(eight in detailed routing). The check lines of all three are kept in
``runs/012_signoff.txt``, and its last lines are::

    SIGNOFF PASS anatase_mod-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 19 steps passed

The three reports give ``"release": true``. The record check compared the
run with ``runs/signoff.csv`` and passed 19 of 19 figures for the base, 20 of
20 for the ECO and 19 of 19 for the compact derivative. The lock check found
the locked limits and the locked testbench equal to the project's copies.
The base and ECO DEFs were byte-identical to those of release run s006, and
the compact DEF to that of run c002. The ECO's equivalence check proved its
routed netlist equal to the patched RTL, and the own checks passed on all
three layouts (floorplan, clock trees at SS, FF and TT in both modes against
80 ps at SS and 60 ps at TT and FF, scan shift through the ten chains,
four-state control outputs, SLVT share).

.. list-table::
   :header-rows: 1

   * - Figure, s008
     - Base
     - ECO
     - Compact
   * - Setup slack, func, SS
     - +28.6 ps
     - +22.9 ps
     - +40.6 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
     - +5.8 ps
     - +7.4 ps
   * - Static IR drop, worst rail
     - 1.84%
     - 1.84%
     - 1.89%
   * - Power at SS on the workload
     - 51.2 mW
     - 51.2 mW
     - 51.7 mW
   * - Placed cells
     - 50,318
     - 50,372
     - 50,463
   * - Die area
     - 22,179.6 um2
     - 22,179.6 um2
     - 17,210.5 um2
   * - Worst clock-tree slew, SS, TT, FF
     - 70.7, 58.3, 54.6 ps
     - 70.7, 58.3, 54.6 ps
     - 70.4, 47.0, 36.9 ps
   * - SLVT share
     - 2.83%
     - 2.82%
     - 6.53%
   * - Throughput
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

``make handoff HANDOFF_RUN=s008`` in the same clone then wrote the three
hand-off folders with their manifests, which name the commit and a clean
working tree, and with the stand-alone SDCs of each mode at SS and FF.

CI (``.ci/run``) passed at the same commit from another fresh clone with an
empty HOME in 10 minutes 3 seconds, its 13 steps including the compact
derivative's placement, the equivalence of its placed netlist, its early
sign-off and its floorplan check.

An earlier run of the same command, s007 at commit 9db8c89, gave ``SIGNOFF
PASS`` with the release bars on the base and was stopped during the base's
own checks, to free the machine for the compact derivative's recorded
sign-off (run c003). The commits between the two narrowed the compact make
rules, made the hand-off manifest require a reference pin on every port
delay, derived the clock check's SS limit from the PDK's clock cells, wrote
the compact rows of ``runs/signoff.csv`` by the sign-off command and corrected
the records. None of them changed a layout.

Not run: the ECO bench in four states and at gate level outside the sign-off
command's own gate-level check, the ECO script on the compact layout beyond
the trial of run e002, and any fault of our own under ``[[fault]]``.

After the release, commit 8b4cfd5 took the slew verdict out of the clock
check's insertion table, since the tree-pin check judges the same pins and
more against the same limit, and commit 8eb46c8 made the stand-alone SDC
script read its SDC through ``read_constraints`` instead of a copy of it. The
clock check then passed on the base, ECO and compact layouts in both modes at
SS, FF and TT, and still failed with a 30 ps limit. The compact layout's
function-mode SS and shift-mode FF SDCs written after the change were
byte-identical to those before it. The sign-off command was not run again.
