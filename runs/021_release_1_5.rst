Release 1.5
===========

Release 1.5 is commit 39e65dd. It adds a sixth layout, the register-file
derivative ``anatase_mod_regfile`` (run record ``020_register_file.rst``),
and leaves the other five as release 1.4 built them. It was checked from a
fresh clone of that commit beside the locked limits, with an empty build
folder and an empty HOME, by one run of
``make signoff SIGNOFF_FLAGS="--release -j 12"`` (run s012). The ``-j 12``
follows the Makefile's ``-j 4`` on the sign-off command line and sets only
the sign-off command's own parallel jobs; the layouts ran on four threads as
always. The run synthesized the frozen RTL at both periods, the patched RTL
and the derivative's RTL, built all six layouts to GDS, ran the sign-off
command with its release bars on each and then our own checks on each. It
took 126 minutes 51 seconds, about 17 to 20 minutes for each sign-off run. The check lines of all six are kept in ``runs/021_signoff.txt``,
and its last lines are::

    SIGNOFF PASS anatase_mod-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS anatase_mod_regfile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 41 steps passed

The six reports give ``"release": true``. The record check passed on all six
(19 of 19 figures on the base, metal, compact, speed grade and derivative,
20 of 20 on the ECO revision), the lock check found the locked files equal to the project's copies
on all six, the frozen check passed 10 of 10 items on the ECO and metal
revisions, and the goals passed on all six (8 of 8 on the derivative: the
throughput, the latency and the die's area, width and height). No pending row
stands.

The DEFs were byte-identical to those of the runs that signed the layouts off
(SHA-256 prefixes): base 9aa72156 (b004), ECO e549b8d5 (e006), metal 6423d341
(m005), compact 1b73473f and speed grade de985daa (s010), and the derivative
113685f5 (g011). The flow changes of this release (macro clock pins and views
from settings, the floorplan's frame macro, the final stage's reading order,
the shared patch aims) left the five earlier DEFs unchanged.

Our 35 own steps passed: six floorplan checks (the derivative's against the
base's listing), 36 clock checks (SS, TT and FF in both modes on each
layout), six scan shifts through all ten chains, twelve four-state runs (RTL
and netlist of each layout), six SLVT shares, the ECO's and the metal
revision's equivalence (both EQUIVALENT), and the spare checks of the base,
the metal revision and the derivative.

The derivative's figures in this run equal g011's (record check): setup
+37.5 ps at SS, hold +5.9 ps at FF, 50.99 mW, static drop 1.49% on VDD and
1.39% on VSS, 2,250.2 Mbit/s, 12 clocks of latency, 50,982 placed cells.

``make handoff HANDOFF_RUN=s012`` ran in a second fresh clone with an empty
HOME at commit dfd0b92, which differs from the release commit in documents,
a timing report script and the hand-off rule (the derivative's folder takes
``regfile.sdc``). It rebuilt all six layouts with the same DEF hashes and wrote
six hand-off folders in 46 minutes. The ECO, metal, speed-grade and
register-file abstract LEFs are byte-identical to the base's.

CI (``.ci/run``) passed from fresh clones with an empty HOME at e780e51
(25 steps, 22 minutes 2 seconds) and at e5667a4 (25 steps, 25 minutes
57 seconds), in both cases while other runs shared the machine, and at
46c4713 (25 steps, 20 minutes 3 seconds), after two code commits that came
from rereading the change (94542b1, a floorplan and spare-tie refactor, and
46c4713, a hand-off manifest check). After 94542b1 all six layouts were rebuilt
in the working checkout with byte-identical DEFs; no release run was made at
that commit.
