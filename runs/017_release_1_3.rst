Release 1.3
===========

Release 1.3 is commit 95bd8bf. It adds the speed grade's power goal of
56.85 mW (the base's energy per bit at 2,500 Mbit/s) to the locked fast
limits and meets it with the recovered layout of run w010, adds our own
power estimate by class at any layout stage, lowers the SS clock slew target
to the 77 ps that its allowance gives, and reads the routed layout for the
path classes and hand-off SDCs through one procedure. It was checked from a
fresh clone of that commit, with an empty build folder and an empty HOME, by
one run of ``make signoff SIGNOFF_FLAGS=--release`` (run s010). The run
synthesized the frozen RTL at both periods, simulated the speed grade's
netlist for the workload's activity that its layout's power recovery reads,
built the base layout to GDS, applied the ECO to the base's routed database,
built the compact and the speed grade layouts to GDS, ran the sign-off
command with its release bars on each of the four and then our own checks on
each. It took 109 minutes 36 seconds on four threads (eight in detailed
routing), 24 minutes more than release 1.2's, about eleven of them in the
activity simulation; CI ran beside it for 13 minutes, as it did beside
release 1.2's. The check lines of all four are kept in ``runs/017_signoff.txt``,
and its last lines are::

    SIGNOFF PASS anatase_mod-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 25 steps passed

The four reports give ``"release": true``, and the record check passed 19 of
19 figures for the base, 20 of 20 for the ECO, 19 of 19 for the compact
derivative and 19 of 19 for the speed grade (recorded by run w011). The
goals passed on the speed grade, the power goal included, with no pending
row. The lock check found the four locked files equal to the project's
copies. The base, ECO and compact DEFs were byte-identical to those of
release run s009 (646a9c1d, 1513265b, 1b73473f), and the speed grade's to
that of run w010 (de985daa). The own steps passed on all four layouts: four
floorplan checks (the speed grade's with 1,248 pins and nine macros equal to
the base's), 24 clock checks (SS, FF and TT in both modes, 77 ps at SS), four
scan shifts, eight four-state runs, four SLVT shares and the ECO's
equivalence.

.. list-table::
   :header-rows: 1

   * - Figure, s010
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
     - +21.3 ps
   * - Hold slack, func and shift, FF
     - +5.8 ps
     - +5.8 ps
     - +7.4 ps
     - +6.6 ps
   * - Static IR drop, worst rail
     - 1.84%
     - 1.84%
     - 1.89%
     - 1.40%
   * - Power at SS on the workload
     - 51.18 mW
     - 51.22 mW
     - 51.72 mW
     - 56.53 mW (goal at most 56.85)
   * - Energy per bit
     - 22.74 pJ
     - 22.76 pJ
     - 22.98 pJ
     - 22.61 pJ
   * - Placed cells
     - 50,318
     - 50,372
     - 50,463
     - 50,894
   * - SLVT share
     - 2.83%
     - 2.82%
     - 6.53%
     - 2.12%
   * - Throughput
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,250.2 Mbit/s
     - 2,500.0 Mbit/s

``make handoff HANDOFF_RUN=s010`` in the same clone then wrote the four
hand-off folders with their manifests; the speed grade's holds the views of
the recovered layout and states its 800 ps period.

CI (``.ci/run``) passed at the same commit from another fresh clone with an
empty HOME in 12 minutes 43 seconds, its 17 steps unchanged.

Not run: the ECO bench in four states and at gate level outside the sign-off
command's own gate-level check, the ECO script on the compact and speed grade
layouts beyond the trials of runs e002, e003 and e004, our power estimate in
the release run (it is not a sign-off step), and any fault of our own under
``[[fault]]``.

After the release, later commits added this record, the README's status and
notes in the plan, the design review and the run record Power recovery of the
speed grade (the recovery tried on a routed database, and the logic's excess
over the base restated). Only commit 00c4c89 changed code. It made the power
estimate read the workload activity through the flow's own reader and set its
wire values through the flow's procedure, in place of copies of both, and the
reader now also returns the count of absent nets. The estimate reports were
byte-identical on the speed grade (placement, global route and final stage)
and on the base, all four DEFs rebuilt byte-identical, and an empty activity
table still fails. The sign-off command was not run again.
